// usage: Vnbu_fp32_add CASES STAGES
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>
#include <vector>

#include "Vnbu_fp32_add.h"
#include "verilated.h"

namespace {

struct Case {
  uint32_t a;
  uint32_t b;
  uint32_t expected;
  std::string label;
};

bool read_cases(const char* path, std::vector<Case>& cases) {
  std::ifstream file(path);
  if (!file) return false;
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    std::string a, b, expected;
    Case entry;
    if (!(fields >> a >> b >> expected >> entry.label)) return false;
    entry.a = static_cast<uint32_t>(std::stoul(a, nullptr, 16));
    entry.b = static_cast<uint32_t>(std::stoul(b, nullptr, 16));
    entry.expected = static_cast<uint32_t>(std::stoul(expected, nullptr, 16));
    cases.push_back(entry);
  }
  return !cases.empty();
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::printf("ADDER: FAIL cannot run: usage %s CASES STAGES\n", argv[0]);
    return 2;
  }
  std::vector<Case> cases;
  if (!read_cases(argv[1], cases)) {
    std::printf("ADDER: FAIL cannot run: no cases read from %s\n", argv[1]);
    return 2;
  }
  const long stages = std::strtol(argv[2], nullptr, 0);
  if (stages < 1) {
    std::printf("ADDER: FAIL cannot run: register stages must be at least 1\n");
    return 2;
  }

  const char* verilator_arguments[] = {argv[0]};
  Verilated::commandArgs(1, verilator_arguments);
  auto adder = std::make_unique<Vnbu_fp32_add>();
  adder->clk = 0;
  adder->eval();

  // case i is set before edge i + 1 and read after edge i + stages
  const size_t count = cases.size();
  size_t failures = 0;
  for (size_t edge = 1; edge < count + stages; ++edge) {
    const size_t applied = edge - 1;
    adder->a = applied < count ? cases[applied].a : 0;
    adder->b = applied < count ? cases[applied].b : 0;
    adder->clk = 0;
    adder->eval();
    adder->clk = 1;
    adder->eval();
    if (edge < static_cast<size_t>(stages)) continue;
    const Case& entry = cases[edge - stages];
    const uint32_t result = adder->y;
    if (result != entry.expected && ++failures <= 10) {
      std::printf("mismatch %s: a=%08x b=%08x y=%08x expected %08x\n", entry.label.c_str(), entry.a, entry.b, result,
                  entry.expected);
    }
  }
  adder->final();

  if (failures == 0) {
    std::printf("ADDER: PASS %zu cases\n", count);
    return 0;
  }
  std::printf("ADDER: FAIL %zu of %zu\n", failures, count);
  return 1;
}
