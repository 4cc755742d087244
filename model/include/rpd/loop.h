#pragma once

#include <cstdint>
#include <string>
#include <vector>

namespace rpd {

// Each switch below removes one candidate cause of a standing offset of the 1588 clock. All are
// off by default, which is the loop as the design behaves.
struct LoopOptions {
  bool short_run = false;
  bool verbose = false;
  bool trace = false;
  double trace_interval = 0.5;
  uint32_t seed = 1;
  // oscillator offset in ppm and mean of the exponential network delay in ns instead of the
  // case's own, when given
  bool oscillator_given = false;
  double oscillator_ppm = 20;
  bool delay_given = false;
  double delay_mean_ns = 50;
  // fixed part of the network delay in ns instead of 2,000, which moves the receive latch phase
  bool path_given = false;
  double path_ns = 2000;

  // servo gets the first exchange of every window, because every other exchange is delayed
  // by 10 us each way and so never has the shortest round trip
  bool first_exchange = false;
  // slave receive or transmit timestamp is the 1588 clock at the event, rounded to 1 ns
  bool exact_receive = false;
  bool exact_transmit = false;
  // slave timestamps keep their latch but round the fraction of a nanosecond
  bool rounded_fraction = false;
  // grandmaster timestamps rounded to 1 ns with an empty correction field
  bool exact_master = false;
  // servo without its integral and drift terms once the frequency window has set the rate
  bool no_integrator = false;
  // a transmit toggle that coincides with a sys_clk edge is taken at that edge, one cycle
  // earlier than the loop's default
  bool earlier_coincident = false;
  // transmit timestamp latched as a receive one, at the first sys_clk edge after the frame is
  // handed over, less 10 ns, with the frame leaving at that instant (the loop before the
  // transmit MAC was modelled)
  bool sys_clk_transmit = false;
};

// figures of one run for the standing offset, from 10 s after the first DPLL lock to the end
// or to the first loss of PTP
struct LoopFigures {
  uint64_t captures = 0;
  double clock_error_mean = 0;      // 1588 clock less grandmaster time at each latch, ns
  double clock_error_sd = 0;
  uint64_t samples = 0;
  double measured_offset_mean = 0;  // offset handed to the servo, ns
  double predicted_offset = 0;      // minus the mean error of the exchanges the servo used, ns
  double asymmetry = 0;             // (d1 - d2) / 2 of those exchanges, ns
  double receive_error = 0;         // t2 less the 1588 clock at the arrival, ns
  double transmit_error = 0;        // t3 less the 1588 clock at the departure, ns
  double master_error = 0;          // (t1 + t4) / 2 as the firmware reads them, less the truth, ns
};

const std::vector<std::string>& loop_case_names();

// closed-loop run of one case; prints its figures and checks and returns the number of
// failed checks, or -1 for an unknown case; "recover-sweep" is a table without checks
int run_loop_case(const std::string& name, const LoopOptions& options, LoopFigures* figures = nullptr);

}  // namespace rpd
