#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "rpd/loop.h"

int main(int argc, char** argv) {
  std::vector<std::string> cases;
  rpd::LoopOptions options;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--short")
      options.short_run = true;
    else if (arg == "--full")
      options.short_run = false;
    else if (arg == "--verbose")
      options.verbose = true;
    else if (arg.rfind("--trace=", 0) == 0) {
      options.trace = true;
      options.trace_interval = std::strtod(arg.c_str() + 8, nullptr);
    } else if (arg.rfind("--seed=", 0) == 0)
      options.seed = uint32_t(std::strtoul(arg.c_str() + 7, nullptr, 10));
    else if (arg.rfind("--oscillator-ppm=", 0) == 0) {
      options.oscillator_given = true;
      options.oscillator_ppm = std::strtod(arg.c_str() + 17, nullptr);
    } else if (arg.rfind("--delay-ns=", 0) == 0) {
      options.delay_given = true;
      options.delay_mean_ns = std::strtod(arg.c_str() + 11, nullptr);
    } else if (arg.rfind("--path-ns=", 0) == 0) {
      options.path_given = true;
      options.path_ns = std::strtod(arg.c_str() + 10, nullptr);
    } else if (arg == "--earlier-coincident")
      options.earlier_coincident = true;
    else if (arg == "--first-exchange")
      options.first_exchange = true;
    else if (arg == "--exact-receive")
      options.exact_receive = true;
    else if (arg == "--exact-transmit")
      options.exact_transmit = true;
    else if (arg == "--rounded-fraction")
      options.rounded_fraction = true;
    else if (arg == "--exact-master")
      options.exact_master = true;
    else if (arg == "--no-integrator")
      options.no_integrator = true;
    else if (arg == "--sys-clk-transmit")
      options.sys_clk_transmit = true;
    else if (arg == "--all")
      cases = rpd::loop_case_names();
    else if (arg.rfind("--", 0) == 0)
      cases.push_back(arg.substr(2));
    else
      cases.push_back(arg);
  }
  if (cases.empty()) {
    std::fprintf(stderr,
                 "usage: loop [--short|--full] [--verbose] [--trace=SECONDS] [--seed=N] [--oscillator-ppm=PPM] [--delay-ns=NS]\n"
                 "            [--path-ns=NS] [--earlier-coincident] [--first-exchange] [--exact-receive] [--exact-transmit]\n"
                 "            [--rounded-fraction] [--exact-master] [--no-integrator] [--sys-clk-transmit]\n"
                 "            --lock|--r1|--r2|--r3|--r7-standing|--r7-between|--g4|--holdover|--all|--recover-sweep\n");
    return 2;
  }
  int failures = 0;
  for (const auto& name : cases)
    failures += rpd::run_loop_case(name, options) != 0;
  std::printf("%d of %zu cases failed\n", failures, cases.size());
  return failures ? 1 : 0;
}
