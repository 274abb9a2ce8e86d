#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <vector>

#include "Vquant_top.h"
#include "reference.h"
#include "verilated.h"

namespace {

constexpr uint64_t LATENCY = 2;

class Random {
 public:
  explicit Random(uint64_t seed) : engine_(seed) {}
  uint32_t bits() { return static_cast<uint32_t>(engine_()); }
  uint32_t pick(uint32_t count) { return static_cast<uint32_t>(engine_() % count); }

 private:
  std::mt19937_64 engine_;
};

// one instance and the tiles that it is given
class Checker {
 public:
  Checker(int size, Vquant_top& top, uint64_t seed) : size_(size), lanes_(1 << size), top_(top), random_(seed) {}

  void drive(uint64_t cycle, bool reset) {
    const uint32_t bit = 1u << size_;
    if (reset) {
      outputs_.clear();
      amax_events_.clear();
      tile_left_ = 0;
      amax_known_ = false;
    }
    // a tile starts two cycles after the last one ends at the soonest, since
    // the held amax is cleared in the cycle after it is handed on
    if (!reset && tile_left_ == 0 && cycle > tile_end_ + 2 && random_.pick(8) == 0) start_tile();
    const bool send = !reset && tile_left_ > 0 && random_.pick(3) != 0;
    top_.in_valid = (top_.in_valid & ~bit) | (send ? bit : 0);
    top_.in_tile_last = (top_.in_tile_last & ~bit) | ((send && tile_left_ == 1) ? bit : 0);
    top_.fmt_dx = (top_.fmt_dx & ~bit) | (format_ ? bit : 0);
    top_.scale_exp[size_] = scale_exp_;
    const uint32_t tag = random_.bits() & 0xFFu;
    top_.in_tag[size_] = tag;
    Output output{cycle + LATENCY, tag, {}, false};
    for (int lane = 0; lane < lanes_; ++lane) {
      const uint32_t dx = value();
      top_.in_dx[lanes_ - 1 + lane] = dx;
      if (!send) continue;
      const reference::Code code = reference::narrow(reference::quantize_input(dx, scale_exp_), format_);
      output.codes[lane] = code.code;
      output.saturated = output.saturated || code.saturated;
      if (tile_step_ == 0 && lane == 0) running_ = 0;
      if ((dx & 0x7FFFFFFFu) > running_) running_ = dx & 0x7FFFFFFFu;
    }
    if (!send) return;
    outputs_.push_back(output);
    saturations_ += output.saturated;
    ++tile_step_;
    last_send_ = cycle;
    amax_known_ = false;
    if (--tile_left_ == 0) {
      amax_events_.push_back({cycle + LATENCY, running_});
      tile_end_ = cycle;
    }
  }

  void check(uint64_t cycle) {
    const uint32_t bit = 1u << size_;
    const uint64_t visible = cycle + 1;
    const bool want = !outputs_.empty() && outputs_.front().cycle == visible;
    const bool valid = top_.out_valid & bit;
    if (valid != want) fail("out_valid", cycle, valid, want);
    if (want) {
      const Output& output = outputs_.front();
      if (top_.out_tag[size_] != output.tag) fail("out_tag", cycle, top_.out_tag[size_], output.tag);
      for (int lane = 0; lane < lanes_; ++lane) {
        if (top_.out_q[lanes_ - 1 + lane] != output.codes[lane]) {
          fail("out_q", cycle, top_.out_q[lanes_ - 1 + lane], output.codes[lane]);
        }
      }
      if (((top_.sat_pulse & bit) != 0) != output.saturated) fail("sat_pulse", cycle, top_.sat_pulse & bit, output.saturated);
      outputs_.pop_front();
      ++steps_;
    } else if (top_.sat_pulse & bit) {
      fail("sat_pulse without a step", cycle, 1, 0);
    }
    const bool amax_want = !amax_events_.empty() && amax_events_.front().cycle == visible;
    const bool amax_valid = top_.amax_valid & bit;
    if (amax_valid != amax_want) fail("amax_valid", cycle, amax_valid, amax_want);
    if (amax_want) {
      const uint32_t expected = amax_events_.front().amax;
      if (top_.amax[size_] != expected) fail("amax", cycle, top_.amax[size_], expected);
      amax_events_.pop_front();
      amax_known_ = false;
      cleared_ = visible + 1;
      ++tiles_;
    } else if (visible == cleared_) {
      amax_known_ = true;
    }
    if (!amax_want && amax_known_ && top_.amax[size_] != 0) {
      fail("amax not cleared after it was taken", cycle, top_.amax[size_], 0);
    }
  }

  void report() const {
    std::printf("quant LANES=%d: %" PRIu64 " steps, %" PRIu64 " saturating, %" PRIu64 " tiles, %" PRIu64
                " mismatches\n",
                lanes_, steps_, saturations_, tiles_, failures_);
  }

  uint64_t failures() const { return failures_; }
  uint64_t steps() const { return steps_; }

 private:
  struct AmaxEvent {
    uint64_t cycle;
    uint32_t amax;
  };

  struct Output {
    uint64_t cycle;
    uint32_t tag;
    uint32_t codes[4];
    bool saturated;
  };

  uint32_t value() {
    static const uint32_t corners[] = {0x00000000u, 0x80000000u, 0x7F800000u, 0xFF800000u, 0x7FC00000u,
                                       0x43E80000u, 0x47700000u, 0x00000005u};
    if (random_.pick(64) == 0) return corners[random_.pick(8)];
    const uint32_t exponent = 127 - 24 + random_.pick(44) - (scale_exp_ - 127);
    return (random_.pick(2) << 31) | ((exponent & 0xFFu) << 23) | (random_.bits() & 0x7FFFFFu);
  }

  void start_tile() {
    tile_left_ = 1 + random_.pick(40);
    tile_step_ = 0;
    format_ = random_.pick(2);
    scale_exp_ = random_.pick(4) == 0 ? 1 + random_.pick(254) : 117 + random_.pick(21);
  }

  void fail(const char* what, uint64_t cycle, uint64_t got, uint64_t expected) {
    if (++failures_ <= 10) {
      std::printf("quant LANES=%d %s at cycle %" PRIu64 ": %08" PRIx64 " expected %08" PRIx64 "\n", lanes_, what,
                  cycle, got, expected);
    }
  }

  int size_;
  int lanes_;
  Vquant_top& top_;
  Random random_;
  std::deque<Output> outputs_;
  uint32_t tile_left_ = 0;
  uint32_t tile_step_ = 0;
  int format_ = 0;
  uint32_t scale_exp_ = 127;
  uint32_t running_ = 0;
  std::deque<AmaxEvent> amax_events_;
  bool amax_known_ = false;
  uint64_t cleared_ = 0;
  uint64_t tile_end_ = 0;
  uint64_t last_send_ = 0;
  uint64_t steps_ = 0;
  uint64_t tiles_ = 0;
  uint64_t saturations_ = 0;
  uint64_t failures_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  reference::flush_subnormals();
  const uint64_t count = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 300000;
  const uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;
  auto top = std::make_unique<Vquant_top>();
  std::mt19937_64 resets(seed);
  std::vector<Checker> checkers;
  for (int size = 0; size < 3; ++size) checkers.emplace_back(size, *top, seed * 3 + size);

  for (uint64_t cycle = 0;; ++cycle) {
    bool done = true;
    for (const Checker& checker : checkers) done = done && checker.steps() >= count;
    if (done) break;
    const bool reset = cycle < 2 || resets() % 20000 == 0;
    top->rst_n = !reset;
    for (Checker& checker : checkers) checker.drive(cycle, reset);
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
    for (Checker& checker : checkers) checker.check(cycle);
  }
  top->final();
  uint64_t failures = 0;
  for (const Checker& checker : checkers) {
    checker.report();
    failures += checker.failures();
  }
  return failures == 0 ? 0 : 1;
}
