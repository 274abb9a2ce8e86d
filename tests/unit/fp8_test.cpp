#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <vector>

#include "Vfp8_top.h"
#include "operands.h"
#include "reference.h"
#include "verilated.h"

namespace {

struct Case {
  uint32_t value;
  uint32_t scale_exp;
  int format;
};

uint64_t check_widen(Vfp8_top& top) {
  uint64_t failures = 0;
  for (int format = 0; format < 2; ++format) {
    for (uint32_t code = 0; code < 256; ++code) {
      top.code = code;
      top.format = format;
      top.eval();
      const uint32_t expected = reference::widen(code, format);
      if (top.wide != expected && ++failures <= 10) {
        std::printf("widen mismatch format %d code %02x: %08x expected %08x\n", format, code, top.wide, expected);
      }
    }
  }
  std::printf("widen: 512 codes, %" PRIu64 " mismatches\n", failures);
  return failures;
}

// every fp8 value and every midpoint between neighbours, exactly and one fp32
// step to either side, under several scales
void add_grid_cases(std::vector<Case>& cases, Operands& operands) {
  for (int format = 0; format < 2; ++format) {
    const uint32_t top_code = format == 0 ? 0x7Eu : 0x7Bu;
    for (uint32_t code = 0; code <= top_code; ++code) {
      const float low = reference::to_float(reference::widen(code, format));
      const float high = code == top_code ? (format == 0 ? 480.0f : 65536.0f)
                                          : reference::to_float(reference::widen(code + 1, format));
      const float points[] = {low, (low + high) / 2};
      for (float point : points) {
        if (point == 0.0f) continue;
        for (int delta = -1; delta <= 1; ++delta) {
          const uint32_t word = reference::to_word(point) + delta;
          for (int repeat = 0; repeat < 4; ++repeat) {
            const int shift = static_cast<int>(operands.pick(41)) - 20;
            const int exponent = static_cast<int>((word >> 23) & 0xFFu) - shift;
            if (exponent < 1 || exponent > 254) continue;
            const uint32_t sign = operands.pick(2) << 31;
            const uint32_t dx = sign | (static_cast<uint32_t>(exponent) << 23) | (word & 0x7FFFFFu);
            cases.push_back({dx, static_cast<uint32_t>(127 + shift), format});
          }
        }
      }
    }
  }
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  reference::flush_subnormals();
  const uint64_t count = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 2000000;
  const uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;
  auto top = std::make_unique<Vfp8_top>();
  Operands operands(seed);
  uint64_t failures = check_widen(*top);

  std::vector<Case> cases;
  // the ties at the top of the range, with the codes that the specification gives
  struct Directed {
    Case item;
    uint32_t code;
    bool saturated;
  };
  const Directed ties[] = {
      {{0x43E80000u, 127, 0}, 0x7Eu, false},  // 464 rounds to 448
      {{0xC3E80000u, 127, 0}, 0xFEu, false},
      {{0x3F680000u, 136, 0}, 0x7Eu, false},  // 0.90625 * 2^9
      {{0x47700000u, 127, 1}, 0x7Bu, true},   // 61,440 rounds to 65,536
      {{0xC7700000u, 127, 1}, 0xFBu, true},
      {{0x3F700000u, 143, 1}, 0x7Bu, true},   // 0.9375 * 2^16
  };
  for (const Directed& tie : ties) cases.push_back(tie.item);
  const size_t directed = cases.size();
  add_grid_cases(cases, operands);
  const size_t grid = cases.size() - directed;
  while (cases.size() < count) {
    uint32_t a;
    uint32_t b;
    operands.pair(a, b);
    uint32_t scale_exp = operands.pick(2) ? 127 - 20 + operands.pick(41) : 1 + operands.pick(254);
    if (operands.pick(2)) {
      // within the fp8 range, near the subnormal steps included
      const uint32_t exponent = 127 - 20 + operands.pick(36);
      a = (a & 0x807FFFFFu) | ((exponent - (scale_exp - 127)) << 23);
    }
    cases.push_back({a, scale_exp, static_cast<int>(operands.pick(2))});
  }

  uint64_t checked = 0;
  uint64_t saturations = 0;
  uint64_t code_failures = 0;
  constexpr size_t LATENCY = 1;
  for (size_t cycle = 0; cycle < cases.size() + LATENCY; ++cycle) {
    if (cycle < cases.size()) {
      top->value = cases[cycle].value;
      top->scale_exp = cases[cycle].scale_exp;
      top->quant_format = cases[cycle].format;
    }
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
    if (cycle < LATENCY) continue;
    const Case& item = cases[cycle - LATENCY];
    const reference::Code expected =
        reference::narrow(reference::quantize_input(item.value, item.scale_exp), item.format);
    ++checked;
    saturations += expected.saturated;
    if (top->quant_code != expected.code || top->saturated != expected.saturated) {
      if (++code_failures <= 10) {
        std::printf("quantize mismatch dx=%08x scale_exp=%u format %d: %02x sat %d, expected %02x sat %d\n", item.value,
                    item.scale_exp, item.format, top->quant_code, top->saturated, expected.code, expected.saturated);
      }
    }
    if (cycle - LATENCY < directed) {
      const Directed& tie = ties[cycle - LATENCY];
      const bool good = top->quant_code == tie.code && top->saturated == tie.saturated && expected.code == tie.code &&
                        expected.saturated == tie.saturated;
      std::printf("quantize tie dx=%08x scale_exp=%u format %d gives %02x, saturated %d: %s\n", item.value,
                  item.scale_exp, item.format, top->quant_code, top->saturated, good ? "as specified" : "WRONG");
      if (!good) ++code_failures;
    }
  }
  top->final();
  failures += code_failures;
  std::printf("quantize: %" PRIu64 " values (%zu on the fp8 grid and its midpoints), %" PRIu64 " saturated, %" PRIu64
              " mismatches\n",
              checked, grid, saturations, code_failures);
  return failures == 0 ? 0 : 1;
}
