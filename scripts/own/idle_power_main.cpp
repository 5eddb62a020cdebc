// Bench main for the idle power check: SAIF of every traced net over the whole run
#include <cstring>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get());

  const char* match = context->commandArgsPlusMatch("power_saif=");
  const std::string saif_file = std::strncmp(match, "+power_saif=", 12) == 0 ? match + 12 : "";
  if (saif_file.empty()) {
    VL_PRINTF("POWER error: give +power_saif=FILE\n");
    return 2;
  }

  // The SAIF opens at time 0. Opened later, Verilator's writer still
  // counts the duration and the low time from 0, which dilutes every rate.
  auto trace = std::make_unique<VerilatedSaifC>();
  bench->trace(trace.get(), 99);
  trace->open(saif_file.c_str());
  while (!context->gotFinish()) {
    bench->eval();
    trace->dump(context->time());
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  trace->close();
  bench->final();
  VL_PRINTF("POWER window 0 %.3f ns\n", context->time() / 1000.0);
  return 0;
}
