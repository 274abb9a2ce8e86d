#pragma once

#include <cstdint>
#include <random>

// fp32 operand pairs, mostly from corner classes
class Operands {
 public:
  explicit Operands(uint64_t seed) : random_(seed) {}

  uint32_t bits() { return static_cast<uint32_t>(random_()); }

  uint32_t pick(uint32_t count) { return static_cast<uint32_t>(random_() % count); }

  uint32_t word(uint32_t sign, uint32_t exponent, uint32_t fraction) {
    return (sign << 31) | ((exponent & 0xFFu) << 23) | (fraction & 0x7FFFFFu);
  }

  uint32_t corner_exponent() {
    static const uint32_t table[] = {0, 1, 2, 3, 24, 63, 64, 100, 125, 126, 127, 128, 129, 190, 191, 192, 252, 253, 254, 255};
    return table[pick(sizeof table / sizeof table[0])];
  }

  uint32_t corner_fraction() {
    switch (pick(8)) {
      case 0: return 0;
      case 1: return 1;
      case 2: return 0x7FFFFFu;
      case 3: return 0x400000u;
      case 4: return 0x7FFFFFu - pick(4);
      case 5: return bits() & 0xFFF000u;
      case 6: return bits() & 0x7FFFFFu & ~((1u << pick(23)) - 1);
      default: return bits();
    }
  }

  // short significands make exact ties likely
  uint32_t short_fraction() { return bits() & (0x7FFFFFu << (11 + pick(6))) & 0x7FFFFFu; }

  void pair(uint32_t& a, uint32_t& b) {
    switch (pick(12)) {
      case 0:
        a = bits();
        b = bits();
        break;
      case 1:
        a = word(pick(2), corner_exponent(), corner_fraction());
        b = word(pick(2), corner_exponent(), corner_fraction());
        break;
      case 2: {
        // add: close exponents and cancellation
        const uint32_t exponent = 1 + pick(254);
        const int delta = static_cast<int>(pick(30)) - 2;
        a = word(pick(2), exponent, bits());
        b = word(pick(2), static_cast<uint32_t>(std::max(0, std::min(254, static_cast<int>(exponent) - delta))), bits());
        break;
      }
      case 3: {
        // add: near cancellation with small exponents
        const uint32_t exponent = 1 + pick(4);
        a = word(0, exponent, bits());
        b = word(1, exponent + pick(2), (a & 0x7FFFFFu) ^ (bits() & 0xFFu));
        break;
      }
      case 4: {
        // mul: product near 2^-126
        const uint32_t exponent = 1 + pick(126);
        a = word(pick(2), exponent, corner_fraction());
        b = word(pick(2), 126 + (pick(5)) - exponent + 1, corner_fraction());
        break;
      }
      case 5: {
        // mul: product near 2^128
        const uint32_t exponent = 128 + pick(127);
        a = word(pick(2), exponent, corner_fraction());
        b = word(pick(2), 254 + 127 - exponent - pick(3), corner_fraction());
        break;
      }
      case 6: {
        // ties in both operations
        const uint32_t exponent = 64 + pick(128);
        a = word(pick(2), exponent, short_fraction());
        b = word(pick(2), exponent - pick(26), short_fraction() | (bits() & 1));
        break;
      }
      case 7: {
        // add: exponents 23 to 26 apart
        const uint32_t exponent = 30 + pick(200);
        a = word(pick(2), exponent, corner_fraction());
        b = word(pick(2), exponent - 23 - pick(4), corner_fraction());
        break;
      }
      case 8: {
        // add: near overflow
        a = word(pick(2), 253 + pick(2), 0x7FFFFFu - pick(16));
        b = word(a >> 31, 230 + pick(25), corner_fraction());
        break;
      }
      case 9: {
        // subnormal, zero, infinity and nan operands
        static const uint32_t special[] = {0x00000000u, 0x80000000u, 0x00000001u, 0x807FFFFFu, 0x00400000u, 0x7F800000u,
                                           0xFF800000u, 0x7FC00000u, 0xFFC00000u, 0x7F800001u, 0x7FBFFFFFu, 0xFFFFFFFFu};
        a = special[pick(12)];
        b = pick(2) ? special[pick(12)] : bits();
        if (pick(2)) std::swap(a, b);
        break;
      }
      case 10: {
        // mul: one operand a power of two
        a = word(pick(2), corner_exponent(), 0);
        b = bits();
        if (pick(2)) std::swap(a, b);
        break;
      }
      default:
        a = word(pick(2), 100 + pick(56), bits());
        b = word(pick(2), 100 + pick(56), bits());
        break;
    }
  }

 private:
  std::mt19937_64 random_;
};
