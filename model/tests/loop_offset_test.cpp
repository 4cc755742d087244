#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>

#include "rpd/loop.h"

// Without drift the 1588 clock of the loop must stand within kBound of the grandmaster on
// average over ten runs, at the standing latch phase of case R7 between (+20 ppm, a whole number
// of sys_clk cycles per Sync interval) and at a moving one. The bound lies between the -1.2 ns
// of the design and the -4.8 ns that the transmit timestamp left while the loop latched it as a
// receive one. Switches on the command line go to every run.
constexpr double kBound = 2.5;
constexpr int kRuns = 10;

int main(int argc, char** argv) {
  rpd::LoopOptions base;
  for (int i = 1; i < argc; i++) {
    if (!std::strcmp(argv[i], "--sys-clk-transmit"))
      base.sys_clk_transmit = true;
    else if (!std::strcmp(argv[i], "--first-exchange"))
      base.first_exchange = true;
    else if (!std::strcmp(argv[i], "--rounded-fraction"))
      base.rounded_fraction = true;
    else if (!std::strcmp(argv[i], "--exact-master"))
      base.exact_master = true;
    else {
      std::fprintf(stderr, "unknown switch %s\n", argv[i]);
      return 2;
    }
  }

  int passed = 0;
  int failed = 0;
  for (double ppm : {20.0, 20.037}) {
    double sum = 0;
    int measured = 0;
    for (int seed = 1; seed <= kRuns; seed++) {
      rpd::LoopOptions options = base;
      options.seed = uint32_t(seed);
      options.oscillator_given = true;
      options.oscillator_ppm = ppm;
      rpd::LoopFigures figures;
      int result = rpd::run_loop_case("r7-between", options, &figures);
      if (result < 0 || figures.captures < 50000 || figures.samples < 50)
        continue;
      sum += figures.clock_error_mean;
      measured++;
    }
    double mean = measured ? sum / measured : 0;
    bool ok = measured == kRuns && std::fabs(mean) < kBound;
    std::printf("%s standing offset at %+.3f ppm: mean %+.2f ns over %d of %d runs, bound %.1f ns\n",
                ok ? "pass" : "FAIL", ppm, mean, measured, kRuns, kBound);
    (ok ? passed : failed)++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
