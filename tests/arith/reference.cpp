#include "reference.h"

namespace arith {

namespace {

// 320 bits hold the widest exact sum (254 bits of alignment plus two significands)
struct Exact {
  uint64_t word[5] = {0, 0, 0, 0, 0};

  void add_shifted(uint64_t value, int shift) {
    int index = shift / 64;
    int offset = shift % 64;
    unsigned __int128 wide = static_cast<unsigned __int128>(value) << offset;
    while (wide != 0 && index < 5) {
      unsigned __int128 sum = static_cast<unsigned __int128>(word[index]) + static_cast<uint64_t>(wide);
      word[index] = static_cast<uint64_t>(sum);
      wide = (wide >> 64) + (sum >> 64);
      index++;
    }
  }

  bool bit(int position) const {
    if (position < 0) {
      return false;
    }
    return (word[position / 64] >> (position % 64)) & 1;
  }

  bool any_below(int position) const {
    for (int index = 0; index < 5 && position > 0; index++) {
      uint64_t mask = position >= 64 ? ~0ull : (1ull << position) - 1;
      if (word[index] & mask) {
        return true;
      }
      position -= 64;
    }
    return false;
  }

  int top_bit() const {
    for (int index = 4; index >= 0; index--) {
      if (word[index] != 0) {
        return index * 64 + 63 - __builtin_clzll(word[index]);
      }
    }
    return -1;
  }
};

bool is_zero(uint16_t v) {
  return (v >> 8) == 0;
}

uint64_t significand(uint16_t v) {
  return 256 + (v & 0xff);
}

int exponent(uint16_t v) {
  return v >> 8;
}

// exact * 2^scale rounded once to 9 significant bits, ties to even, then limited to the exponent range
uint16_t round_and_pack(const Exact &exact, int scale) {
  int top = exact.top_bit();
  if (top < 0) {
    return 0x0000;
  }
  int drop = top - 8;
  uint64_t kept = 0;
  for (int i = 8; i >= 0; i--) {
    kept = (kept << 1) | (exact.bit(drop + i) ? 1 : 0);
  }
  bool half = exact.bit(drop - 1);
  bool rest = exact.any_below(drop - 1);
  if (half && (rest || (kept & 1))) {
    kept++;
  }
  if (kept == 512) {
    kept = 256;
    drop++;
  }

  // kept * 2^(drop + scale) = 2^(e - 127) * kept / 256
  long biased = static_cast<long>(drop) + scale + 8 + 127;
  if (biased > 255) {
    return 0xffff;
  }
  if (biased < 1) {
    return 0x0000;
  }
  return static_cast<uint16_t>((biased << 8) | (kept - 256));
}

}

uint16_t fmul(uint16_t a, uint16_t b) {
  if (is_zero(a) || is_zero(b)) {
    return 0x0000;
  }
  Exact exact;
  exact.add_shifted(significand(a) * significand(b), 0);
  int scale = (exponent(a) - 127 - 8) + (exponent(b) - 127 - 8);
  return round_and_pack(exact, scale);
}

uint16_t fadd(uint16_t a, uint16_t b) {
  if (is_zero(a) && is_zero(b)) {
    return 0x0000;
  }
  if (is_zero(a)) {
    return b;
  }
  if (is_zero(b)) {
    return a;
  }
  int low = exponent(a) < exponent(b) ? exponent(a) : exponent(b);
  Exact exact;
  exact.add_shifted(significand(a), exponent(a) - low);
  exact.add_shifted(significand(b), exponent(b) - low);
  return round_and_pack(exact, low - 127 - 8);
}

}
