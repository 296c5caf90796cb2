// ============================================================================
// testbench_exit.cpp    Exit status for Verilator testbenches
// ============================================================================

#include <cstdio>
#include <cstdlib>

extern "C" void testbench_exit(int code) {
    std::fflush(stdout);
    std::exit(code);
}
