// ============================================================================
// testbench_exit.cpp    Exit status with coverage data written
// ============================================================================

#include <cstdio>
#include <cstdlib>

#include "verilated.h"
#include "verilated_cov.h"

// The testbench ends the process from a DPI call, which skips the write at the
// end of the generated main, so the coverage data is written here first.
extern "C" void testbench_exit(int code) {
#if VM_COVERAGE
    Verilated::threadContextp()->coveragep()->write();
#endif
    std::fflush(stdout);
    std::fflush(stderr);
    std::exit(code);
}
