#include <deque>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>

#include "rpd/dpll.h"

using namespace rpd;

namespace {

SampleTime from_halves(uint64_t high, uint64_t low) {
  return SampleTime((u128(high) << 44) | u128(low));
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 3) {
    std::cerr << "usage: replay_model slots_per_capture trace\n";
    return 2;
  }
  uint32_t slots_per_capture = uint32_t(std::stoul(argv[1]));
  Dpll dpll(slots_per_capture);
  std::ifstream trace(argv[2]);
  if (!trace) {
    std::cerr << "cannot open " << argv[2] << "\n";
    return 2;
  }

  std::string line;
  std::deque<DpllMessage> pending;
  int messages = 0, mismatches = 0, unexpected = 0, captures = 0, average_mismatches = 0;
  int records = 0, record_mismatches = 0;
  std::deque<DpllTrace> records_due;
  int line_number = 0;

  auto expect = [&](const DpllMessage& message) { pending.push_back(message); };

  while (std::getline(trace, line)) {
    line_number++;
    std::istringstream fields(line);
    std::string kind;
    fields >> kind;
    if (kind == "C") {
      uint64_t sec, ns, time_high, time_low, k, valid, locked, latency, kp, ki, limit;
      int64_t cal;
      fields >> sec >> ns >> time_high >> time_low >> k >> valid >> locked >> latency >> cal >> kp >> ki >> limit;
      uint64_t average;
      if (fields >> average && average != dpll.average()) {
        average_mismatches++;
        if (average_mismatches <= 5)
          std::cout << "line " << line_number << ": RTL average " << average << ", model " << dpll.average() << "\n";
      }
      dpll.registers().latency_ns = uint32_t(latency);
      dpll.registers().cal_ns = int32_t(cal);
      dpll.registers().kp = uint32_t(kp);
      dpll.registers().ki = uint32_t(ki);
      dpll.registers().step_limit = uint32_t(limit);
      DpllCapture capture;
      capture.latch.sec = sec;
      capture.latch.ns = uint32_t(ns);
      capture.time = from_halves(time_high, time_low);
      capture.k = uint8_t(k);
      capture.ptp_valid = valid != 0;
      capture.ptp_locked = locked != 0;
      expect(dpll.capture(capture));
      records_due.push_back(dpll.trace());
      captures++;
    } else if (kind == "S") {
      if (auto message = dpll.step_reported())
        expect(*message);
    } else if (kind == "L") {
      dpll.capture_path_lost();
    } else if (kind == "T") {
      std::string hex;
      fields >> hex;
      records++;
      u128 seen = 0;
      for (char digit : hex)
        seen = seen << 4 | u128(std::stoi(std::string(1, digit), nullptr, 16));
      if (records_due.empty()) {
        record_mismatches++;
        std::cout << "line " << line_number << ": RTL trace record with no capture\n";
        continue;
      }
      if (records_due.front().bits() != seen) {
        record_mismatches++;
        if (record_mismatches <= 5)
          std::cout << "line " << line_number << ": RTL trace record " << hex << " differs from the model's, number "
                    << records_due.front().number << " error " << records_due.front().error << " ratio "
                    << records_due.front().ratio << "\n";
      }
      records_due.pop_front();
    } else if (kind == "A") {
      unexpected += int(pending.size());
      pending.clear();
      dpll.enter_acquire();
    } else if (kind == "R") {
      unexpected += int(pending.size());
      pending.clear();
      records_due.clear();
      dpll = Dpll(slots_per_capture);
    } else if (kind == "M") {
      uint64_t ratio, step_high, step_low, hold;
      fields >> ratio >> step_high >> step_low >> hold;
      messages++;
      DpllMessage seen;
      seen.ratio = ratio;
      seen.step = from_halves(step_high, step_low);
      seen.hold = hold != 0;
      if (pending.empty()) {
        unexpected++;
        std::cout << "line " << line_number << ": RTL message the model did not send\n";
        continue;
      }
      const DpllMessage& want = pending.front();
      if (want != seen) {
        mismatches++;
        if (mismatches <= 5)
          std::cout << "line " << line_number << ": RTL r=" << seen.ratio << " hold=" << seen.hold
                    << ", model r=" << want.ratio << " hold=" << want.hold
                    << (want.step == seen.step ? "" : ", steps differ") << "\n";
      }
      pending.pop_front();
    }
  }

  unexpected += int(pending.size());
  record_mismatches += int(records_due.size());
  std::cout << captures << " captures, " << messages << " messages, " << mismatches << " differ, "
            << unexpected << " unmatched, " << average_mismatches << " averages differ, " << records
            << " trace records, " << record_mismatches << " differ or missing\n";
  bool pass = captures > 0 && messages > 0 && mismatches == 0 && unexpected == 0 && average_mismatches == 0 &&
              records > 0 && record_mismatches == 0;
  std::cout << (pass ? 1 : 0) << " passed, " << (pass ? 0 : 1) << " failed\n";
  return pass ? 0 : 1;
}
