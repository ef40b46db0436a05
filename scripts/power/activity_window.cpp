// Verilator main that counts signal toggles between two simulation times.
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_cov.h"
#include "Vbench.h"

static bool plusarg(VerilatedContext& context, const char* name, std::string& value) {
  const std::string prefix = std::string{name} + "=";
  const char* found = context.commandArgsPlusMatch(prefix.c_str());
  if (!found || !*found) return false;
  value = found + prefix.size() + 1;
  return true;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vbench>(context.get(), "");
  // Every cell instance keeps its own counts instead of one sum per cell type.
  context->coveragep()->forcePerInstance(true);

  // WINDOW
  // Times are given in ns and the bench runs in ps.
  std::string file, from_text, to_text;
  const bool counting = plusarg(*context, "toggles", file);
  uint64_t from_ps = 0, to_ps = 0;
  if (counting) {
    if (!plusarg(*context, "toggles_from_ns", from_text) || !plusarg(*context, "toggles_to_ns", to_text)) {
      std::fprintf(stderr, "TOGGLES FAIL: +toggles needs +toggles_from_ns and +toggles_to_ns\n");
      return 2;
    }
    from_ps = std::strtoull(from_text.c_str(), nullptr, 10) * 1000;
    to_ps = std::strtoull(to_text.c_str(), nullptr, 10) * 1000;
    if (to_ps <= from_ps) {
      std::fprintf(stderr, "TOGGLES FAIL: empty window %s to %s ns\n", from_text.c_str(), to_text.c_str());
      return 2;
    }
  }

  // SIMULATION
  // The toggle counters are cleared at the first time step of the window and
  // written at the first step at or after its end.
  bool started = false;
  bool written = false;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (counting && !started && now >= from_ps) {
      context->coveragep()->zero();
      started = true;
      std::printf("TOGGLES from %llu ps\n", static_cast<unsigned long long>(now));
    }
    if (started && !written && now >= to_ps) {
      context->coveragep()->write(file.c_str());
      written = true;
      std::printf("TOGGLES to %llu ps\n", static_cast<unsigned long long>(now));
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (counting && !written) {
    std::fprintf(stderr, "TOGGLES FAIL: the run ended at %llu ps, before the window closed\n",
                 static_cast<unsigned long long>(context->time()));
    return 2;
  }
  return 0;
}
