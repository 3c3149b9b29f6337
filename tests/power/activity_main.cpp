// Bench driver with a switching activity window

#include "Vbench.h"
#include "verilated.h"
#ifdef ACTIVITY_RANGES
#include "verilated_vcd_c.h"
#else
#include "verilated_saif_c.h"
#endif

#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

static std::string plusarg(VerilatedContext* context, const std::string& name) {
    const std::string found = context->commandArgsPlusMatch((name + "=").c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vbench> top{new Vbench{context.get(), "clarion_fec_tb"}};

    // Read the window in nanoseconds
    // Without a file name the bench runs untraced, which is how the window itself is found.
    const std::string file = plusarg(context.get(), "saif_file");
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = std::llround(std::atof(plusarg(context.get(), "saif_from_ns").c_str()) * per_ns);
    const uint64_t to = std::llround(std::atof(plusarg(context.get(), "saif_to_ns").c_str()) * per_ns);
    if (!file.empty() && to <= from) {
        std::fprintf(stderr, "activity: window %s to %s ns is empty\n",
                     plusarg(context.get(), "saif_from_ns").c_str(), plusarg(context.get(), "saif_to_ns").c_str());
        return 2;
    }

#ifdef ACTIVITY_RANGES
    // Write the declarations with their bit ranges, which the activity dump leaves out
    // This build traces VCD, because a model takes one trace format.
    const std::string ranges = plusarg(context.get(), "ranges_file");
    if (ranges.empty()) {
        std::fprintf(stderr, "activity: no +ranges_file\n");
        return 2;
    }
    VerilatedVcdC declarations;
    top->trace(&declarations, 99);
    declarations.open(ranges.c_str());
    declarations.close();
    top->final();
    std::printf("activity: declarations written to %s\n", ranges.c_str());
    return 0;
#else

    // Attach the dump now and open it at the window start
    std::unique_ptr<VerilatedSaifC> saif;
    if (!file.empty()) {
        saif.reset(new VerilatedSaifC);
        top->trace(saif.get(), 99);
    }

    // Run the bench and dump activity only inside the window
    bool open = false;
    bool done = false;
    while (!context->gotFinish()) {
        top->eval();
        const uint64_t now = context->time();
        if (saif && !open && !done && now >= from) {
            saif->open(file.c_str());
            open = true;
            std::printf("activity: dump opened at %.3f ns\n", now / per_ns);
        }
        if (open) {
            saif->dump(now);
            if (now >= to) {
                saif->close();
                open = false;
                done = true;
                std::printf("activity: dump closed at %.3f ns\n", now / per_ns);
            }
        }
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // Fail when the bench ended inside or before the window
    if (open) {
        saif->close();
        std::printf("activity: bench ended at %.3f ns inside the window\n", context->time() / per_ns);
        return 3;
    }
    if (!file.empty() && !done) {
        std::printf("activity: bench ended at %.3f ns before the window\n", context->time() / per_ns);
        return 3;
    }
    return 0;
#endif
}
