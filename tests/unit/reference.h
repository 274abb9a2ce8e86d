#pragma once

#include <cmath>
#include <cstdint>
#include <cstring>
#include <xmmintrin.h>

namespace reference {

// MXCSR bit 15 is FTZ and bit 6 is DAZ. SSE detects tininess after rounding,
// as the flush rule of the primitives does.
inline void flush_subnormals() { _mm_setcsr(_mm_getcsr() | 0x8040u); }

inline float to_float(uint32_t word) {
  float value;
  std::memcpy(&value, &word, sizeof value);
  return value;
}

inline uint32_t to_word(float value) {
  uint32_t word;
  std::memcpy(&word, &value, sizeof word);
  return word;
}

inline bool is_nan(uint32_t word) { return (word & 0x7F800000u) == 0x7F800000u && (word & 0x007FFFFFu) != 0; }

inline uint32_t canonical(uint32_t word) { return is_nan(word) ? 0x7FC00000u : word; }

inline uint32_t add(uint32_t a, uint32_t b) {
  volatile float x = to_float(a);
  volatile float y = to_float(b);
  volatile float sum = x + y;
  return canonical(to_word(sum));
}

inline uint32_t sub(uint32_t a, uint32_t b) { return add(a, b ^ 0x80000000u); }

inline uint32_t mul(uint32_t a, uint32_t b) {
  volatile float x = to_float(a);
  volatile float y = to_float(b);
  volatile float product = x * y;
  return canonical(to_word(product));
}

// fp8 code to fp32, E4M3 when format is 0
inline uint32_t widen(uint32_t code, int format) {
  const bool negative = code & 0x80u;
  double magnitude;
  if (format == 0) {
    const int exponent = (code >> 3) & 15;
    const int mantissa = code & 7;
    if (exponent == 15 && mantissa == 7) return 0x7FC00000u;
    magnitude = exponent == 0 ? std::ldexp(mantissa, -9) : std::ldexp(8 + mantissa, exponent - 10);
  } else {
    const int exponent = (code >> 2) & 31;
    const int mantissa = code & 3;
    if (exponent == 31) return mantissa == 0 ? (negative ? 0xFF800000u : 0x7F800000u) : 0x7FC00000u;
    magnitude = exponent == 0 ? std::ldexp(mantissa, -16) : std::ldexp(4 + mantissa, exponent - 17);
  }
  return to_word(static_cast<float>(negative ? -magnitude : magnitude));
}

// fp32 to fp8 by the quantizer's rule, after the scale is applied
struct Code {
  uint32_t code;
  bool saturated;
};

inline Code narrow(uint32_t word, int format) {
  const int mantissa_bits = format == 0 ? 3 : 2;
  const int min_exponent = format == 0 ? -6 : -14;
  const int bias = format == 0 ? 7 : 15;
  const double largest = format == 0 ? 448.0 : 57344.0;
  const uint32_t largest_code = format == 0 ? 0x7Eu : 0x7Bu;
  const uint32_t sign = (word >> 31) << 7;
  if (is_nan(word)) return {format == 0 ? 0x7Fu : 0x7Eu, false};
  const float value = to_float(word);
  if (std::isinf(value)) return {sign | largest_code, true};
  const double magnitude = std::fabs(static_cast<double>(value));
  if (magnitude == 0.0) return {sign, false};
  int exponent;
  std::frexp(magnitude, &exponent);
  exponent -= 1;
  const int step = (exponent < min_exponent ? min_exponent : exponent) - mantissa_bits;
  const double rounded = std::nearbyint(std::ldexp(magnitude, -step)) * std::ldexp(1.0, step);
  if (rounded > largest) return {sign | largest_code, true};
  if (rounded == 0.0) return {sign, false};
  if (rounded < std::ldexp(1.0, min_exponent)) {
    return {sign | static_cast<uint32_t>(std::ldexp(rounded, mantissa_bits - min_exponent)), false};
  }
  int rounded_exponent;
  std::frexp(rounded, &rounded_exponent);
  rounded_exponent -= 1;
  const uint32_t fraction = static_cast<uint32_t>(std::ldexp(rounded, mantissa_bits - rounded_exponent)) - (1u << mantissa_bits);
  return {sign | static_cast<uint32_t>((rounded_exponent + bias) << mantissa_bits) | fraction, false};
}

inline uint32_t quantize_input(uint32_t dx, uint32_t scale_exp) { return mul(dx, scale_exp << 23); }

}  // namespace reference
