#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <mutex>
#include <thread>
#include <vector>

#include "Varith_top.h"
#include "verilated.h"
#include "reference.h"

namespace {

struct Vector {
  uint16_t a;
  uint16_t b;
  uint16_t product;
  uint16_t sum;
};

// worked by hand from the number format
const Vector known[] = {
  {0x7f00, 0x7f00, 0x7f00, 0x8000},
  {0x7f01, 0x7f01, 0x7f02, 0x8001},
  {0x7f80, 0x7f80, 0x8020, 0x8080},
  {0x7f00, 0x7600, 0x7600, 0x7f00},
  {0x7f01, 0x7600, 0x7601, 0x7f02},
  {0x7f00, 0x7701, 0x7701, 0x7f01},
  {0x7fff, 0x7600, 0x76ff, 0x8000},
  {0xffff, 0xf600, 0xffff, 0xffff},
  {0xff80, 0xff80, 0xffff, 0xffff},
  {0xffff, 0x7f80, 0xffff, 0xffff},
  {0xff00, 0x7f00, 0xff00, 0xff00},
  {0xffff, 0x0100, 0x81ff, 0xffff},
  {0x4000, 0x3f00, 0x0000, 0x4080},
  {0x40ff, 0x3f01, 0x0100, 0x4140},
  {0x7e00, 0x0100, 0x0000, 0x7e00},
  {0x7f00, 0x0100, 0x0100, 0x7f00},
  {0x0000, 0x1234, 0x0000, 0x1234},
  {0x00ab, 0x1234, 0x0000, 0x1234},
  {0x1234, 0x00cd, 0x0000, 0x1234},
  {0x0012, 0x0034, 0x0000, 0x0000},
};

struct Tally {
  uint64_t product_pass = 0;
  uint64_t product_fail = 0;
  uint64_t sum_pass = 0;
  uint64_t sum_fail = 0;
};

std::mutex print_lock;
const uint64_t report_limit = 8;

void sweep(unsigned first, unsigned last, Tally &tally) {
  auto context = std::make_unique<VerilatedContext>();
  auto model = std::make_unique<Varith_top>(context.get());
  for (unsigned a = first; a < last; a++) {
    for (unsigned b = 0; b < 65536; b++) {
      model->a = a;
      model->b = b;
      model->eval();
      uint16_t product = arith::fmul(a, b);
      uint16_t sum = arith::fadd(a, b);
      if (model->product == product) {
        tally.product_pass++;
      } else {
        tally.product_fail++;
        if (tally.product_fail <= report_limit) {
          std::lock_guard<std::mutex> guard(print_lock);
          std::printf("fmul mismatch a=0x%04x b=0x%04x rtl=0x%04x ref=0x%04x\n", a, b, model->product, product);
        }
      }
      if (model->sum == sum) {
        tally.sum_pass++;
      } else {
        tally.sum_fail++;
        if (tally.sum_fail <= report_limit) {
          std::lock_guard<std::mutex> guard(print_lock);
          std::printf("fadd mismatch a=0x%04x b=0x%04x rtl=0x%04x ref=0x%04x\n", a, b, model->sum, sum);
        }
      }
    }
  }
  model->final();
}

}

int main(int argc, char **argv) {
  unsigned threads = argc > 1 ? std::atoi(argv[1]) : 4;
  unsigned operands = argc > 2 ? std::atoi(argv[2]) : 65536;
  if (threads < 1 || threads > 4 || operands < 1 || operands > 65536) {
    std::printf("usage: %s [threads 1..4] [count of a operands 1..65536]\n", argv[0]);
    return 2;
  }

  // reference against hand-worked values
  unsigned known_fail = 0;
  for (const Vector &v : known) {
    uint16_t product = arith::fmul(v.a, v.b);
    uint16_t sum = arith::fadd(v.a, v.b);
    if (product != v.product || sum != v.sum) {
      known_fail++;
      std::printf("reference wrong a=0x%04x b=0x%04x fmul=0x%04x (0x%04x) fadd=0x%04x (0x%04x)\n",
                  v.a, v.b, product, v.product, sum, v.sum);
    }
  }
  if (known_fail != 0) {
    std::printf("reference: %u known values wrong\n", known_fail);
    return 1;
  }

  // split the a operands over the threads
  std::vector<Tally> tallies(threads);
  std::vector<std::thread> workers;
  for (unsigned t = 0; t < threads; t++) {
    unsigned first = operands * t / threads;
    unsigned last = operands * (t + 1) / threads;
    workers.emplace_back(sweep, first, last, std::ref(tallies[t]));
  }
  for (std::thread &worker : workers) {
    worker.join();
  }

  Tally total;
  for (const Tally &tally : tallies) {
    total.product_pass += tally.product_pass;
    total.product_fail += tally.product_fail;
    total.sum_pass += tally.sum_pass;
    total.sum_fail += tally.sum_fail;
  }
  uint64_t expected = static_cast<uint64_t>(operands) * 65536;
  bool complete = total.product_pass + total.product_fail == expected && total.sum_pass + total.sum_fail == expected;
  if (!complete) {
    std::printf("pair count short of %llu\n", static_cast<unsigned long long>(expected));
  }
  std::printf("fmul: %llu passed, %llu failed\n", static_cast<unsigned long long>(total.product_pass),
              static_cast<unsigned long long>(total.product_fail));
  std::printf("fadd: %llu passed, %llu failed\n", static_cast<unsigned long long>(total.sum_pass),
              static_cast<unsigned long long>(total.sum_fail));
  return complete && total.product_fail == 0 && total.sum_fail == 0 ? 0 : 1;
}
