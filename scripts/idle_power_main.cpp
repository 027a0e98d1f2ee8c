#include <cstdio>
#include <memory>
#include <string>

#include "Vidle_power_bench.h"
#include "Vidle_power_bench__Dpi.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string requested_path;
static bool request_pending = false;

// The bench asks for a new activity file, or for none with an empty path.
void activity_window(const char* path) {
    requested_path = path;
    request_pending = true;
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vidle_power_bench>(context.get());
    std::unique_ptr<VerilatedVcdC> dump;

    // SIMULATION LOOP
    // A file is switched after the evaluation that asked for it, so each one starts with
    // the values of its first time step.
    while (!context->gotFinish()) {
        top->eval();
        if (request_pending) {
            request_pending = false;
            if (dump) {
                dump->dump(context->time());
                dump->close();
                dump.reset();
            }
            if (!requested_path.empty()) {
                dump = std::make_unique<VerilatedVcdC>();
                top->trace(dump.get(), 99);
                dump->dumpvars(1, "TOP.idle_power_bench.bench.dut");
                dump->open(requested_path.c_str());
                if (!dump->isOpen()) {
                    std::fprintf(stderr, "cannot open %s\n", requested_path.c_str());
                    return 1;
                }
            }
        }
        if (dump) dump->dump(context->time());
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }

    if (dump) dump->close();
    top->final();
    return 0;
}
