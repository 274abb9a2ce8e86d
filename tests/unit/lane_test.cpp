#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>

#include "Vnbu_lane.h"
#include "reference.h"
#include "verilated.h"

namespace {

constexpr int LAT_P1 = 6;
constexpr int LAT_P2 = 10;

struct Row {
  uint32_t mean;
  uint32_t rstd;
  uint32_t c1;
  uint32_t c2;
  int fmt_x;
  int fmt_dy;
};

struct Expected {
  uint64_t cycle;
  uint32_t tag;
  uint32_t g;
  uint32_t gx;
  uint32_t pw;
  uint32_t df;
  uint32_t dx;
};

class Random {
 public:
  explicit Random(uint64_t seed) : engine_(seed) {}
  uint32_t bits() { return static_cast<uint32_t>(engine_()); }
  uint32_t pick(uint32_t count) { return static_cast<uint32_t>(engine_() % count); }
  uint32_t number(int low_exp, int high_exp) {
    const uint32_t exponent = 127 + low_exp + pick(static_cast<uint32_t>(high_exp - low_exp + 1));
    return (pick(2) << 31) | (exponent << 23) | (bits() & 0x7FFFFFu);
  }
  uint32_t corner() {
    static const uint32_t table[] = {0x00000000u, 0x80000000u, 0x00000001u, 0x7F800000u, 0xFF800000u,
                                     0x7FC00000u, 0x00800000u, 0x7F7FFFFFu, 0x3F800000u, 0xBF800000u};
    return table[pick(sizeof table / sizeof table[0])];
  }
  uint32_t value(int low_exp, int high_exp) { return pick(16) == 0 ? corner() : number(low_exp, high_exp); }

 private:
  std::mt19937_64 engine_;
};

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  reference::flush_subnormals();
  const uint64_t count = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1000000;
  const uint64_t seed = argc > 2 ? std::strtoull(argv[2], nullptr, 0) : 1;
  Random random(seed);
  auto lane = std::make_unique<Vnbu_lane>();

  std::deque<Expected> pass_one;
  std::deque<Expected> pass_two;
  uint64_t failures = 0;
  uint64_t checked_one = 0;
  uint64_t checked_two = 0;
  uint64_t sent = 0;
  uint64_t resets = 0;
  uint64_t idle = LAT_P2;
  int row_left = 0;
  Row row{};

  auto fail = [&](const char* what, uint64_t cycle, uint32_t got, uint32_t expected) {
    if (++failures <= 10) std::printf("lane %s at cycle %" PRIu64 ": %08x expected %08x\n", what, cycle, got, expected);
  };

  lane->rst_n = 0;
  lane->scan_en = 0;
  lane->in_valid = 0;
  for (uint64_t cycle = 0; sent < count || !pass_one.empty() || !pass_two.empty(); ++cycle) {
    // the row's operands change only while the lane is empty
    if (row_left == 0 && idle >= LAT_P2) {
      row.mean = random.value(-4, 4);
      row.rstd = random.pick(16) == 0 ? random.corner() : random.number(-8, 8) & 0x7FFFFFFFu;
      row.c1 = random.value(-20, 4);
      row.c2 = random.value(-20, 4);
      row.fmt_x = random.pick(2);
      row.fmt_dy = random.pick(2);
      row_left = 1 + random.pick(200);
    }
    const bool reset = cycle < 2 || random.pick(20000) == 0;
    const bool send = !reset && row_left > 0 && sent < count && random.pick(4) != 0;
    lane->rst_n = !reset;
    lane->in_valid = send;
    lane->mean = row.mean;
    lane->rstd = row.rstd;
    lane->c1 = row.c1;
    lane->c2 = row.c2;
    lane->fmt_x = row.fmt_x;
    lane->fmt_dy = row.fmt_dy;
    if (send) {
      const uint32_t x = random.bits() & 0xFFu;
      const uint32_t dy = random.bits() & 0xFFu;
      const uint32_t gamma = random.pick(32) == 0 ? random.corner() >> 16 : random.number(-6, 6) >> 16;
      const int pass = random.pick(2);
      const uint32_t tag = random.bits() & 0xFFu;
      lane->in_pass = pass;
      lane->in_tag = tag;
      lane->in_x = x;
      lane->in_dy = dy;
      lane->in_gamma = gamma;
      const uint32_t xf = reference::widen(x, row.fmt_x);
      const uint32_t df = reference::widen(dy, row.fmt_dy);
      const uint32_t gm = gamma << 16;
      const uint32_t d = reference::sub(xf, row.mean);
      const uint32_t xhat = reference::mul(d, row.rstd);
      const uint32_t g = reference::mul(df, gm);
      Expected item{};
      item.tag = tag;
      if (pass == 0) {
        item.cycle = cycle + LAT_P1 - 1;
        item.g = g;
        item.gx = reference::mul(g, xhat);
        item.pw = reference::mul(df, xhat);
        item.df = df;
        pass_one.push_back(item);
      } else {
        const uint32_t t1 = reference::mul(row.rstd, g);
        const uint32_t t2 = reference::mul(xhat, row.c2);
        const uint32_t t3 = reference::add(t2, row.c1);
        item.cycle = cycle + LAT_P2 - 1;
        item.dx = reference::sub(t1, t3);
        pass_two.push_back(item);
      }
      ++sent;
      --row_left;
      idle = 0;
    } else {
      lane->in_pass = random.pick(2);
      lane->in_tag = random.bits();
      lane->in_x = random.bits();
      lane->in_dy = random.bits();
      lane->in_gamma = random.bits();
      ++idle;
    }

    lane->clk = 0;
    lane->eval();
    lane->clk = 1;
    lane->eval();

    // a reset drops every step in flight
    if (reset) {
      if (!pass_one.empty() || !pass_two.empty()) ++resets;
      pass_one.clear();
      pass_two.clear();
      idle = LAT_P2;
      row_left = 0;
    }

    const bool want_one = !pass_one.empty() && pass_one.front().cycle == cycle;
    const bool want_two = !pass_two.empty() && pass_two.front().cycle == cycle;
    if (lane->p1_valid != want_one) fail("p1_valid", cycle, lane->p1_valid, want_one);
    if (lane->p2_valid != want_two) fail("p2_valid", cycle, lane->p2_valid, want_two);
    if (want_one) {
      const Expected& item = pass_one.front();
      if (lane->p1_valid) {
        if (lane->p1_tag != item.tag) fail("p1_tag", cycle, lane->p1_tag, item.tag);
        if (lane->p1_g != item.g) fail("p1_g", cycle, lane->p1_g, item.g);
        if (lane->p1_gx != item.gx) fail("p1_gx", cycle, lane->p1_gx, item.gx);
        if (lane->p1_pw != item.pw) fail("p1_pw", cycle, lane->p1_pw, item.pw);
        if (lane->p1_df != item.df) fail("p1_df", cycle, lane->p1_df, item.df);
      }
      ++checked_one;
      pass_one.pop_front();
    }
    if (want_two) {
      const Expected& item = pass_two.front();
      if (lane->p2_valid) {
        if (lane->p2_tag != item.tag) fail("p2_tag", cycle, lane->p2_tag, item.tag);
        if (lane->p2_dx != item.dx) fail("p2_dx", cycle, lane->p2_dx, item.dx);
      }
      ++checked_two;
      pass_two.pop_front();
    }
  }
  lane->final();
  std::printf("lane: %" PRIu64 " pass-one and %" PRIu64 " pass-two steps, %" PRIu64 " resets in flight, %" PRIu64
              " mismatches\n",
              checked_one, checked_two, resets, failures);
  return failures == 0 ? 0 : 1;
}
