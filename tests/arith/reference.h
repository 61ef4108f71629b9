#pragma once

#include <cstdint>

namespace arith {

uint16_t fmul(uint16_t a, uint16_t b);
uint16_t fadd(uint16_t a, uint16_t b);

}
