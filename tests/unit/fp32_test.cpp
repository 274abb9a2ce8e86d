#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>

#include "Vfp32_top.h"
#include "operands.h"
#include "reference.h"
#include "verilated.h"

namespace {

struct Coverage {
  uint64_t ties = 0;
  uint64_t flushed = 0;
  uint64_t overflowed = 0;
  uint64_t nans = 0;
  uint64_t zeros = 0;
  uint64_t up_to_normal = 0;
};

bool finite_nonzero(uint32_t word) { return ((word >> 23) & 0xFFu) != 0 && ((word >> 23) & 0xFFu) != 0xFFu; }

// an exact result halfway between two floats, seen in double where it is exact
bool tie(double exact) {
  if (exact == 0.0 || !std::isfinite(exact)) return false;
  int exponent;
  std::frexp(exact, &exponent);
  const double ulp = std::ldexp(1.0, exponent - 24);
  const double scaled = exact / ulp;
  return scaled - std::floor(scaled) == 0.5;
}

void tally(Coverage& coverage, uint32_t x, uint32_t y, uint32_t result, double exact) {
  if (reference::is_nan(result)) ++coverage.nans;
  if ((result & 0x7FFFFFFFu) == 0) ++coverage.zeros;
  if (!finite_nonzero(x) || !finite_nonzero(y)) return;
  if ((result & 0x7FFFFFFFu) == 0 && exact != 0.0) ++coverage.flushed;
  if ((result & 0x7FFFFFFFu) == 0x7F800000u) ++coverage.overflowed;
  if (tie(exact)) ++coverage.ties;
  if ((result & 0x7FFFFFFFu) == 0x00800000u && std::fabs(exact) < std::ldexp(1.0, -126)) ++coverage.up_to_normal;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  reference::flush_subnormals();
  const uint64_t count = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 4000000;
  const uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;
  auto top = std::make_unique<Vfp32_top>();
  Operands operands(seed);

  // inputs set before edge n are in y after edge n + 1
  constexpr int LATENCY = 1;
  uint32_t history_a[LATENCY + 1] = {};
  uint32_t history_b[LATENCY + 1] = {};
  Coverage add_coverage;
  Coverage mul_coverage;
  uint64_t failures = 0;
  uint64_t checked = 0;

  for (uint64_t cycle = 0; cycle < count + LATENCY; ++cycle) {
    uint32_t a;
    uint32_t b;
    operands.pair(a, b);
    top->a = a;
    top->b = b;
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
    for (int stage = LATENCY; stage > 0; --stage) {
      history_a[stage] = history_a[stage - 1];
      history_b[stage] = history_b[stage - 1];
    }
    history_a[0] = a;
    history_b[0] = b;
    if (cycle < LATENCY) continue;
    const uint32_t x = history_a[LATENCY];
    const uint32_t y = history_b[LATENCY];
    const uint32_t sum = reference::add(x, y);
    const uint32_t product = reference::mul(x, y);
    ++checked;
    const double dx = reference::to_float(x);
    const double dy = reference::to_float(y);
    const int gap = std::abs(static_cast<int>((x >> 23) & 0xFFu) - static_cast<int>((y >> 23) & 0xFFu));
    tally(add_coverage, x, y, sum, gap < 28 ? dx + dy : 0.0);
    tally(mul_coverage, x, y, product, dx * dy);
    if (top->sum != sum || top->product != product) {
      if (++failures <= 10) {
        std::printf("mismatch a=%08x b=%08x add %08x expected %08x, mul %08x expected %08x\n", x, y, top->sum, sum,
                    top->product, product);
      }
    }
  }
  top->final();
  std::printf("fp32 add: %" PRIu64 " ties, %" PRIu64 " flushed, %" PRIu64 " overflowed, %" PRIu64 " nan, %" PRIu64 " zero\n",
              add_coverage.ties, add_coverage.flushed, add_coverage.overflowed, add_coverage.nans, add_coverage.zeros);
  std::printf("fp32 mul: %" PRIu64 " ties, %" PRIu64 " flushed, %" PRIu64 " rounded up to 2^-126, %" PRIu64
              " overflowed, %" PRIu64 " nan, %" PRIu64 " zero\n",
              mul_coverage.ties, mul_coverage.flushed, mul_coverage.up_to_normal, mul_coverage.overflowed, mul_coverage.nans,
              mul_coverage.zeros);
  std::printf("fp32: %" PRIu64 " operand pairs, %" PRIu64 " mismatches\n", checked, failures);
  return failures == 0 ? 0 : 1;
}
