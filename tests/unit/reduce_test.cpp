#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <vector>

#include "Vreduce_top.h"
#include "reference.h"
#include "verilated.h"

namespace {

constexpr uint32_t INVERSE_N = 0x39800000u;  // 2^-12

class Random {
 public:
  explicit Random(uint64_t seed) : engine_(seed) {}
  uint32_t bits() { return static_cast<uint32_t>(engine_()); }
  uint32_t pick(uint32_t count) { return static_cast<uint32_t>(engine_() % count); }
  uint32_t value() {
    static const uint32_t corners[] = {0x00000000u, 0x80000000u, 0x7F800000u, 0xFF800000u, 0x7FC00000u, 0x7F7FFFFFu};
    if (pick(2000) == 0) return corners[pick(6)];
    const uint32_t exponent = 127 - 12 + pick(24);
    return (pick(2) << 31) | (exponent << 23) | (bits() & 0x7FFFFFu);
  }

 private:
  std::mt19937_64 engine_;
};

// one instance and the rows that it is given
class Checker {
 public:
  Checker(int size, Vreduce_top& top, uint64_t seed) : size_(size), lanes_(1 << size), top_(top), random_(seed) {}

  void drive(uint64_t cycle, bool reset) {
    const uint32_t bit = 1u << size_;
    bool send = false;
    if (reset) {
      if (step_ < steps_.size()) ++aborted_;
      step_ = steps_.size();
      pending_ = false;
      gap_ = 20;
    } else if (step_ >= steps_.size() && !pending_ && gap_ == 0) {
      start_row();
    }
    if (!reset && step_ < steps_.size() && random_.pick(3) != 0) send = true;
    top_.in_valid = (top_.in_valid & ~bit) | (send ? bit : 0);
    top_.in_first = (top_.in_first & ~bit) | ((send && step_ == 0) ? bit : 0);
    top_.in_last = (top_.in_last & ~bit) | ((send && step_ + 1 == steps_.size()) ? bit : 0);
    top_.in_parity = (top_.in_parity & ~bit) | ((send && (step_ & 1)) ? bit : 0);
    top_.rstd[size_] = rstd_;
    for (int lane = 0; lane < lanes_; ++lane) {
      top_.in_g[lanes_ - 1 + lane] = send ? steps_[step_].g[lane] : random_.bits();
      top_.in_gx[lanes_ - 1 + lane] = send ? steps_[step_].gx[lane] : random_.bits();
    }
    if (send) {
      if (++step_ == steps_.size()) {
        last_cycle_ = cycle;
        pending_ = true;
        gap_ = 12 + random_.pick(20);
      }
    } else if (step_ >= steps_.size() && gap_ > 0) {
      --gap_;
    }
  }

  void check(uint64_t cycle) {
    const bool valid = (top_.coef_valid >> size_) & 1;
    if (valid) {
      if (!pending_) {
        fail("coef_valid without a row", cycle, 0, 0);
        return;
      }
      const uint64_t latency = cycle + 1 - last_cycle_;
      if (latency_ == 0) latency_ = latency;
      if (latency != latency_) fail("coef_valid latency", cycle, latency, latency_);
      if (top_.c1[size_] != c1_) fail("c1", cycle, top_.c1[size_], c1_);
      if (top_.c2[size_] != c2_) fail("c2", cycle, top_.c2[size_], c2_);
      held_c1_ = top_.c1[size_];
      held_c2_ = top_.c2[size_];
      holding_ = true;
      pending_ = false;
      ++rows_;
    } else if (holding_ && (top_.c1[size_] != held_c1_ || top_.c2[size_] != held_c2_)) {
      fail("c1 or c2 not held", cycle, top_.c1[size_], held_c1_);
    }
    if (pending_ && cycle - last_cycle_ > 40) {
      fail("no coef_valid", cycle, 0, 1);
      pending_ = false;
    }
  }

  void report() const {
    std::printf("row_reduce LANES=%d: %" PRIu64 " rows, %" PRIu64 " cut by a reset, coefficients %" PRIu64
                " cycles after the last step is presented, %" PRIu64 " mismatches\n",
                lanes_, rows_, aborted_, latency_, failures_);
  }

  uint64_t failures() const { return failures_; }
  uint64_t rows() const { return rows_; }

 private:
  struct Step {
    uint32_t g[4];
    uint32_t gx[4];
  };

  uint32_t lane_sum(const uint32_t* v) const {
    if (lanes_ == 1) return v[0];
    if (lanes_ == 2) return reference::add(v[0], v[1]);
    return reference::add(reference::add(v[0], v[1]), reference::add(v[2], v[3]));
  }

  uint32_t row_sum(bool of_gx) const {
    uint32_t partial[2] = {};
    for (size_t s = 0; s < steps_.size(); ++s) {
      const uint32_t sum = lane_sum(of_gx ? steps_[s].gx : steps_[s].g);
      partial[s % 2] = s < 2 ? sum : reference::add(partial[s % 2], sum);
    }
    return reference::add(partial[0], partial[1]);
  }

  void start_row() {
    // the first row is full length, later ones short of either parity
    const size_t length = rows_ == 0 && aborted_ == 0 ? 4096 / lanes_ : 2 + random_.pick(60);
    steps_.assign(length, Step{});
    for (Step& step : steps_) {
      for (int lane = 0; lane < lanes_; ++lane) {
        step.g[lane] = random_.value();
        step.gx[lane] = random_.value();
      }
    }
    rstd_ = (127 - 6 + random_.pick(12)) << 23 | (random_.bits() & 0x7FFFFFu);
    if (random_.pick(50) == 0) rstd_ = random_.value() & 0x7FFFFFFFu;
    c1_ = reference::mul(rstd_, reference::mul(row_sum(false), INVERSE_N));
    c2_ = reference::mul(rstd_, reference::mul(row_sum(true), INVERSE_N));
    step_ = 0;
  }

  void fail(const char* what, uint64_t cycle, uint64_t got, uint64_t expected) {
    if (++failures_ <= 10) {
      std::printf("row_reduce LANES=%d %s at cycle %" PRIu64 ": %08" PRIx64 " expected %08" PRIx64 "\n", lanes_, what,
                  cycle, got, expected);
    }
  }

  int size_;
  int lanes_;
  Vreduce_top& top_;
  Random random_;
  std::vector<Step> steps_;
  size_t step_ = 0;
  uint32_t rstd_ = 0;
  uint32_t c1_ = 0;
  uint32_t c2_ = 0;
  uint32_t held_c1_ = 0;
  uint32_t held_c2_ = 0;
  bool holding_ = false;
  bool pending_ = false;
  uint32_t gap_ = 0;
  uint64_t last_cycle_ = 0;
  uint64_t latency_ = 0;
  uint64_t rows_ = 0;
  uint64_t aborted_ = 0;
  uint64_t failures_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  reference::flush_subnormals();
  const uint64_t count = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 20000;
  const uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;
  auto top = std::make_unique<Vreduce_top>();
  std::mt19937_64 resets(seed);
  std::vector<Checker> checkers;
  for (int size = 0; size < 3; ++size) checkers.emplace_back(size, *top, seed * 3 + size);

  for (uint64_t cycle = 0;; ++cycle) {
    bool done = true;
    for (const Checker& checker : checkers) done = done && checker.rows() >= count;
    if (done) break;
    const bool reset = cycle < 2 || resets() % 30000 == 0;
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
