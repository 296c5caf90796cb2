// ============================================================================
// testbench_exit.cpp    Process exit status from the testbench
// ============================================================================

#include <cstdio>
#include <cstdlib>

extern "C" void testbench_exit(int code) {
    std::fflush(stdout);
    std::fflush(stderr);
    std::exit(code);
}
