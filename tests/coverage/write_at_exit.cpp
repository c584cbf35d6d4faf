#include "verilated.h"
#include "verilated_cov.h"

#include <cstdlib>

namespace {

// The testbench ends with std::exit from its scoreboard, which skips the
// coverage write of the generated main, so the data is written at exit.
void write_coverage()
{
    if (VerilatedContext* context = Verilated::threadContextp())
        context->coveragep()->write();
}

const int registered = std::atexit(write_coverage);

}
