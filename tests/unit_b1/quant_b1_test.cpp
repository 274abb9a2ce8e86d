#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vquant_b1_top.h"
#include "reference.h"
#include "verilated.h"

#ifndef LANES
#error "LANES must be defined to the lane count of the build"
#endif

namespace {

constexpr uint32_t ALL_LANES = (1u << LANES) - 1;
constexpr int NO_RAISE = LANES;
constexpr uint64_t LATENCY = 2;
constexpr uint32_t LARGEST_FINITE = 0x7F7FFFFFu;

bool is_nonfinite(uint32_t dx) { return (dx & 0x7F800000u) == 0x7F800000u; }

uint32_t magnitude(uint32_t dx) { return dx & 0x7FFFFFFFu; }

class Random {
 public:
  explicit Random(uint64_t seed) : engine_(seed) {}
  uint32_t bits() { return static_cast<uint32_t>(engine_()); }
  uint32_t pick(uint32_t count) { return static_cast<uint32_t>(engine_() % count); }
  uint32_t sign() { return pick(2) << 31; }

 private:
  std::mt19937_64 engine_;
};

struct Beat {
  uint32_t dx[LANES];
};

struct Tile {
  std::vector<Beat> beats;
  int format = 0;
  uint32_t scale_exp = 127;
  bool directed = false;
};

// beat classes that the reference sorts each retired beat into
class Cases {
 public:
  // mask of non-finite lanes, and the lane whose finite dx raises the held amax
  void raise(uint32_t mask, int lane) { ++raise_[mask][lane]; }
  void first_beat(uint32_t mask) { ++first_[mask]; }
  void nonfinite_tile() { ++nonfinite_tiles_; }

  int wanted() const {
    int count = 1;
    for (uint32_t mask = 1; mask <= ALL_LANES; ++mask) count += 2 + finite_lanes(mask);
    return count;
  }

  int seen() const {
    int count = nonfinite_tiles_ != 0;
    for (uint32_t mask = 1; mask <= ALL_LANES; ++mask) {
      count += first_[mask] != 0;
      count += raise_[mask][NO_RAISE] != 0;
      for (int lane = 0; lane < LANES; ++lane) {
        if (!(mask >> lane & 1)) count += raise_[mask][lane] != 0;
      }
    }
    return count;
  }

  void list_missing() const {
    if (nonfinite_tiles_ == 0) std::printf("unit_b1 lanes=%d: no tile with every dx non-finite\n", LANES);
    for (uint32_t mask = 1; mask <= ALL_LANES; ++mask) {
      if (first_[mask] == 0) std::printf("unit_b1 lanes=%d: no first beat with non-finite mask %x\n", LANES, mask);
      for (int lane = 0; lane <= LANES; ++lane) {
        if (lane < LANES && (mask >> lane & 1)) continue;
        if (raise_[mask][lane] == 0) {
          std::printf("unit_b1 lanes=%d: no beat with non-finite mask %x and raise %d\n", LANES, mask, lane);
        }
      }
    }
  }

 private:
  static int finite_lanes(uint32_t mask) { return LANES - __builtin_popcount(mask); }

  uint64_t raise_[ALL_LANES + 1][LANES + 1] = {};
  uint64_t first_[ALL_LANES + 1] = {};
  uint64_t nonfinite_tiles_ = 0;
};

class Bench {
 public:
  Bench(Vquant_b1_top& top, uint64_t seed, uint64_t random_beats)
      : top_(top), random_(seed), random_beats_(random_beats) {
    directed_tiles();
  }

  bool done() const { return tiles_.empty() && !in_tile_ && random_sent_ >= random_beats_ && outputs_.empty() &&
                             handoffs_.empty(); }

  void drive(uint64_t cycle) {
    expect_nonfinite_ = false;

    // resets, two at start and then a few in mid-traffic
    bool reset = cycle < 2 || reset_left_ > 0;
    if (!reset && directed_done_ && random_.pick(6000) == 0) {
      reset_left_ = 1 + random_.pick(3);
      reset = true;
    }
    top_.rst_n = !reset;
    if (reset) {
      if (reset_left_ > 0) --reset_left_;
      idle_inputs();
      reset_cycle(cycle);
      return;
    }

    // a tile may start two cycles after the last beat of the one before,
    // because the held amax is cleared in the cycle after the hand-off
    if (!in_tile_ && cycle >= earliest_start_) {
      const bool eager = cycle == earliest_start_ && random_.pick(2) == 0;
      if (eager || random_.pick(4) == 0) start_tile();
    }

    const bool send = in_tile_ && (beat_index_ == 0 || random_.pick(3) != 0);
    if (!send) {
      idle_inputs();
      return;
    }
    send_beat(cycle);
  }

  void check(uint64_t cycle) {
    if (top_.nonfinite != expect_nonfinite_) fail("nonfinite", cycle, top_.nonfinite, expect_nonfinite_);

    while (!held_.empty() && held_.front().cycle <= cycle) {
      held_value_ = held_.front().value;
      held_known_ = true;
      held_.pop_front();
    }
    if (!held_known_) return;

    const bool want = !outputs_.empty() && outputs_.front().cycle == cycle;
    if (top_.out_valid != want) fail("out_valid", cycle, top_.out_valid, want);
    if (want) {
      const Output& output = outputs_.front();
      if (top_.out_tag != output.tag) fail("out_tag", cycle, top_.out_tag, output.tag);
      for (int lane = 0; lane < LANES; ++lane) {
        if (top_.out_q[lane] != output.codes[lane]) fail("out_q", cycle, top_.out_q[lane], output.codes[lane]);
      }
      if (top_.sat_pulse != output.saturated) fail("sat_pulse", cycle, top_.sat_pulse, output.saturated);
      if (output.mask != 0) {
        cases_.raise(output.mask, output.raise);
        ++nonfinite_beats_;
      }
      if (output.first && output.mask != 0) cases_.first_beat(output.mask);
      ++beats_;
      outputs_.pop_front();
    } else if (top_.sat_pulse) {
      fail("sat_pulse without a beat", cycle, 1, 0);
    }

    const bool handoff = !handoffs_.empty() && handoffs_.front().cycle == cycle;
    if (top_.amax_valid != handoff) fail("amax_valid", cycle, top_.amax_valid, handoff);
    if (handoff) {
      const Handoff& expected = handoffs_.front();
      if (top_.amax != expected.amax) {
        fail("amax at hand-off", cycle, top_.amax, expected.amax);
        show_tile(expected.tile);
      }
      if (expected.nonfinite_tile) cases_.nonfinite_tile();
      ++tiles_done_;
      handoffs_.pop_front();
    }

    if (top_.amax != held_value_) fail("held amax", cycle, top_.amax, held_value_);
  }

  int report() const {
    const int wanted = cases_.wanted();
    const int seen = cases_.seen();
    const bool passed = failures_ == 0 && seen == wanted && beats_ >= random_beats_;
    if (seen != wanted) cases_.list_missing();
    std::printf("unit_b1 lanes=%d: %s %" PRIu64 " beats, %" PRIu64 " non-finite, %" PRIu64 " tiles, %" PRIu64
                " resets, %d of %d cases, %" PRIu64 " mismatches\n",
                LANES, passed ? "PASS" : "FAIL", beats_, nonfinite_beats_, tiles_done_, resets_, seen, wanted,
                failures_);
    return passed ? 0 : 1;
  }

 private:
  struct Output {
    uint64_t cycle;
    uint32_t tag;
    uint32_t codes[LANES];
    bool saturated;
    uint32_t mask;
    int raise;
    bool first;
  };

  struct Handoff {
    uint64_t cycle;
    uint32_t amax;
    bool nonfinite_tile;
    size_t tile;
  };

  struct Held {
    uint64_t cycle;
    uint32_t value;
  };

  // values
  uint32_t nonfinite_value() {
    switch (random_.pick(6)) {
      case 0: return 0x7F800000u;
      case 1: return 0xFF800000u;
      case 2: return random_.sign() | 0x7FC00000u | (random_.bits() & 0x3FFFFFu);
      case 3: return random_.sign() | 0x7F800000u | (1 + random_.pick(0x3FFFFFu));
      case 4: return 0x7FFFFFFFu;
      default: return 0xFF800001u;
    }
  }

  uint32_t finite_value(uint32_t scale_exp) {
    switch (random_.pick(16)) {
      case 0: return random_.sign();
      case 1: return random_.sign() | (1 + random_.pick(0x7FFFFFu));
      case 2: return random_.sign() | LARGEST_FINITE;
      case 3: return random_.sign() | (254u << 23) | (random_.bits() & 0x7FFFFFu);
      case 4: return random_.sign() | ((1 + random_.pick(254)) << 23) | (random_.bits() & 0x7FFFFFu);
      default: {
        int exponent = 127 - 24 + static_cast<int>(random_.pick(44)) - (static_cast<int>(scale_exp) - 127);
        exponent = exponent < 1 ? 1 : exponent > 254 ? 254 : exponent;
        return random_.sign() | (static_cast<uint32_t>(exponent) << 23) | (random_.bits() & 0x7FFFFFu);
      }
    }
  }

  uint32_t between(uint32_t low, uint32_t high) { return random_.sign() | (low + random_.pick(high - low + 1)); }

  void set_scale(Tile& tile) {
    tile.format = random_.pick(2);
    tile.scale_exp = random_.pick(4) == 0 ? 1 + random_.pick(254) : 117 + random_.pick(21);
  }

  // directed tiles
  Beat finite_beat(uint32_t low, uint32_t high) {
    Beat beat;
    for (int lane = 0; lane < LANES; ++lane) beat.dx[lane] = between(low, high);
    return beat;
  }

  // lanes in mask non-finite, lane raise above held, other lanes below it
  Beat mask_beat(uint32_t mask, int raise, uint32_t held) {
    Beat beat;
    for (int lane = 0; lane < LANES; ++lane) {
      if (mask >> lane & 1) {
        beat.dx[lane] = nonfinite_value();
      } else if (lane == raise) {
        beat.dx[lane] = between(held + 1, held + (8u << 23));
      } else {
        beat.dx[lane] = held == 0 ? random_.sign() : between(held > (8u << 23) ? held - (8u << 23) : 0, held - 1);
      }
    }
    return beat;
  }

  void add_directed(std::vector<Beat> beats) {
    Tile tile;
    tile.beats = std::move(beats);
    tile.directed = true;
    set_scale(tile);
    tiles_.push_back(tile);
  }

  void directed_tiles() {
    for (uint32_t mask = 1; mask <= ALL_LANES; ++mask) {
      for (int raise = 0; raise <= LANES; ++raise) {
        if (raise < LANES && (mask >> raise & 1)) continue;
        const uint32_t held = ((120 + random_.pick(15)) << 23) | (random_.bits() & 0x7FFFFFu);
        Beat start = finite_beat(held - (8u << 23), held - 1);
        start.dx[random_.pick(LANES)] = held | random_.sign();
        const Beat after = finite_beat(held - (8u << 23), held - 1);

        // mid-tile, after a held value
        add_directed({start, mask_beat(mask, raise, held), after});

        // the tile's first beat, alone and followed by a smaller beat
        add_directed({mask_beat(mask, raise, 0)});
        add_directed({mask_beat(mask, raise, 0), finite_beat(1, 1u << 23)});

        // the tile's last beat, then a small tile at the soonest start
        add_directed({start, mask_beat(mask, raise, held)});
        add_directed({finite_beat(0, 0x7FFFFFu)});
      }
    }

    // every dx non-finite, after a tile whose amax is the largest finite value
    for (size_t length : {1, 2, 3, 7}) {
      Beat largest;
      for (int lane = 0; lane < LANES; ++lane) largest.dx[lane] = random_.sign() | LARGEST_FINITE;
      add_directed({largest});
      std::vector<Beat> beats(length);
      for (Beat& beat : beats) {
        for (int lane = 0; lane < LANES; ++lane) beat.dx[lane] = nonfinite_value();
      }
      add_directed(beats);
    }

    // largest finite, subnormal and zero beside non-finite lanes
    for (int lane = 0; lane < LANES; ++lane) {
      for (uint32_t value : {LARGEST_FINITE, 0x00000001u, 0x007FFFFFu, 0x00000000u}) {
        Beat beat;
        for (int other = 0; other < LANES; ++other) beat.dx[other] = nonfinite_value();
        beat.dx[lane] = random_.sign() | value;
        add_directed({beat});
      }
    }
  }

  Tile random_tile() {
    Tile tile;
    set_scale(tile);
    const uint32_t kind = random_.pick(8);
    const size_t length = random_.pick(4) == 0 ? 1 + random_.pick(3) : 1 + random_.pick(40);
    for (size_t index = 0; index < length; ++index) {
      uint32_t mask = random_.pick(2) == 0 ? 0 : 1 + random_.pick(ALL_LANES);
      if (kind == 0) mask = ALL_LANES;
      if (kind == 1 && index == 0 && mask == 0) mask = 1 + random_.pick(ALL_LANES);
      Beat beat;
      for (int lane = 0; lane < LANES; ++lane) {
        beat.dx[lane] = (mask >> lane & 1) ? nonfinite_value() : finite_value(tile.scale_exp);
      }
      tile.beats.push_back(beat);
    }
    return tile;
  }

  // driving
  void idle_inputs() {
    top_.in_valid = 0;
    top_.in_tile_last = random_.pick(2);
    top_.in_tag = random_.bits() & 0xFFu;
    top_.scale_exp = 1 + random_.pick(254);
    top_.fmt_dx = random_.pick(2);
    for (int lane = 0; lane < LANES; ++lane) {
      top_.in_dx[lane] = random_.pick(2) ? nonfinite_value() : finite_value(127);
    }
  }

  void start_tile() {
    if (tiles_.empty()) {
      directed_done_ = true;
      if (random_sent_ >= random_beats_) return;
      tiles_.push_back(random_tile());
    }
    tile_ = tiles_.front();
    tiles_.pop_front();
    in_tile_ = true;
    beat_index_ = 0;
    running_ = 0;
    record_.push_back(tile_);
  }

  void send_beat(uint64_t cycle) {
    const Beat& beat = tile_.beats[beat_index_];
    const bool last = beat_index_ + 1 == tile_.beats.size();
    top_.in_valid = 1;
    top_.in_tile_last = last;
    top_.scale_exp = tile_.scale_exp;
    top_.fmt_dx = tile_.format;
    const uint32_t tag = random_.bits() & 0xFFu;
    top_.in_tag = tag;

    // reference: codes, the finite maximum and what it does to the held amax
    Output output{cycle + LATENCY, tag, {}, false, 0, NO_RAISE, beat_index_ == 0};
    uint32_t largest = 0;
    int largest_lane = NO_RAISE;
    for (int lane = 0; lane < LANES; ++lane) {
      const uint32_t dx = beat.dx[lane];
      top_.in_dx[lane] = dx;
      const reference::Code code = reference::narrow(reference::quantize_input(dx, tile_.scale_exp), tile_.format);
      output.codes[lane] = code.code;
      output.saturated = output.saturated || code.saturated;
      if (is_nonfinite(dx)) {
        output.mask |= 1u << lane;
      } else if (magnitude(dx) > largest) {
        largest = magnitude(dx);
        largest_lane = lane;
      }
    }
    if (largest > running_) {
      output.raise = largest_lane;
      running_ = largest;
    }
    expect_nonfinite_ = output.mask != 0;
    all_nonfinite_ = (beat_index_ == 0 || all_nonfinite_) && output.mask == ALL_LANES;
    outputs_.push_back(output);
    held_.push_back({cycle + LATENCY, running_});
    if (!tile_.directed) ++random_sent_;

    ++beat_index_;
    if (last) {
      handoffs_.push_back({cycle + LATENCY, running_, all_nonfinite_, record_.size() - 1});
      held_.push_back({cycle + LATENCY + 1, 0});
      earliest_start_ = cycle + 2;
      in_tile_ = false;
    }
  }

  // a reset edge drops every beat whose first register it would have cleared,
  // and the held amax is zero from the next cycle
  void reset_cycle(uint64_t cycle) {
    if (cycle >= 2) ++resets_;
    if (in_tile_) {
      tiles_.push_front(tile_);
      in_tile_ = false;
    }
    while (!outputs_.empty() && outputs_.back().cycle > cycle) outputs_.pop_back();
    while (!handoffs_.empty() && handoffs_.back().cycle > cycle) handoffs_.pop_back();
    while (!held_.empty() && held_.back().cycle > cycle) held_.pop_back();
    held_.push_back({cycle + 1, 0});
    earliest_start_ = cycle + 1;
  }

  void show_tile(size_t index) {
    if (++shown_ > 3) return;
    const Tile& tile = record_[index];
    std::printf("unit_b1 lanes=%d:   tile %zu (%s), %zu beats:\n", LANES, index, tile.directed ? "directed" : "random",
                tile.beats.size());
    for (const Beat& beat : tile.beats) {
      std::printf("unit_b1 lanes=%d:    ", LANES);
      for (int lane = 0; lane < LANES; ++lane) std::printf(" %08x", beat.dx[lane]);
      std::printf("\n");
    }
  }

  void fail(const char* what, uint64_t cycle, uint64_t got, uint64_t expected) {
    if (++failures_ <= 10) {
      std::printf("unit_b1 lanes=%d: %s at cycle %" PRIu64 ": %08" PRIx64 " expected %08" PRIx64 "\n", LANES, what,
                  cycle, got, expected);
    }
  }

  Vquant_b1_top& top_;
  Random random_;
  uint64_t random_beats_;
  uint64_t random_sent_ = 0;
  bool directed_done_ = false;
  std::deque<Tile> tiles_;
  std::vector<Tile> record_;

  Tile tile_;
  bool in_tile_ = false;
  size_t beat_index_ = 0;
  uint32_t running_ = 0;
  bool all_nonfinite_ = false;
  uint64_t earliest_start_ = 0;
  uint32_t reset_left_ = 0;
  bool expect_nonfinite_ = false;

  std::deque<Output> outputs_;
  std::deque<Handoff> handoffs_;
  std::deque<Held> held_;
  uint32_t held_value_ = 0;
  bool held_known_ = false;

  Cases cases_;
  uint64_t beats_ = 0;
  uint64_t nonfinite_beats_ = 0;
  uint64_t tiles_done_ = 0;
  uint64_t resets_ = 0;
  uint64_t failures_ = 0;
  int shown_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  reference::flush_subnormals();
  const uint64_t beats = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 200000;
  const uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;
  auto top = std::make_unique<Vquant_b1_top>();
  Bench bench(*top, seed, beats);

  // inputs are driven and checked while the clock is low, so that the
  // combinational nonfinite output is seen against its own beat
  const uint64_t limit = 40 * beats + 100000;
  uint64_t cycle = 0;
  for (; cycle < limit && !bench.done(); ++cycle) {
    bench.drive(cycle);
    top->clk = 0;
    top->eval();
    bench.check(cycle);
    top->clk = 1;
    top->eval();
  }
  top->final();
  if (cycle == limit) std::printf("unit_b1 lanes=%d: stopped after %" PRIu64 " cycles\n", LANES, cycle);
  return bench.report();
}
