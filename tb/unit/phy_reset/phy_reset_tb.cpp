// PHY reset pulse testbench
#include "Vphy_reset.h"
#include "verilated.h"

#include <cstdarg>
#include <cstdio>
#include <memory>
#include <string>

namespace {

int passed = 0;
int failed = 0;

void check(const std::string& name, bool ok, const std::string& detail = "")
{
    if (ok) {
        ++passed;
        std::printf("  pass  %s%s%s\n", name.c_str(), detail.empty() ? "" : " | ", detail.c_str());
    } else {
        ++failed;
        std::printf("  FAIL  %s | %s\n", name.c_str(), detail.c_str());
    }
    std::fflush(stdout);
}

__attribute__((format(printf, 1, 2))) std::string fmt(const char* f, ...)
{
    char buffer[512];
    va_list args;
    va_start(args, f);
    std::vsnprintf(buffer, sizeof buffer, f, args);
    va_end(args);
    return buffer;
}

// Production width, the default of the module
constexpr int kWidthLog2 = 20;
constexpr long kPulse = 1L << kWidthLog2;

// A pulse may differ from 2^20 edges by up to two edges of registering
constexpr long kSlack = 2;

bool within(long edges, long expected) { return edges >= expected - kSlack && edges <= expected + kSlack; }

class Bench {
public:
    explicit Bench(VerilatedContext* context) : dut(new Vphy_reset(context))
    {
        dut->clk = 0;
        dut->rst = 1;
        dut->host_reset = 0;
        dut->eval();
    }
    ~Bench()
    {
        dut->final();
        delete dut;
    }

    // One clock cycle with the inputs as they stand at the rising edge
    void edge()
    {
        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();
    }

    // Hold rst for some edges, checking the output at each; release between edges
    bool reset(int cycles)
    {
        dut->rst = 1;
        dut->eval();
        bool low = true;
        for (int i = 0; i < cycles; ++i) {
            edge();
            low = low && dut->phy_rst_n == 0;
        }
        dut->rst = 0;
        dut->eval();
        low = low && dut->phy_rst_n == 0;
        return low;
    }

    // Edges until phy_rst_n is high after one of them, counting that edge, or -1
    long edges_until_high(long limit)
    {
        for (long n = 1; n <= limit; ++n) {
            edge();
            if (dut->phy_rst_n)
                return n;
        }
        return -1;
    }

    // Edges that phy_rst_n stays high, up to the limit
    long edges_high(long limit)
    {
        for (long n = 0; n < limit; ++n) {
            edge();
            if (!dut->phy_rst_n)
                return n;
        }
        return limit;
    }

    // Start up and run into the quiet time after the power-up pulse
    void settle()
    {
        reset(3);
        edges_until_high(3 * kPulse);
        edges_high(100);
    }

    // Raise host_reset for the next edge, and drop it after that edge when it is a strobe
    void request(bool strobe)
    {
        dut->host_reset = 1;
        edge();
        if (strobe)
            dut->host_reset = 0;
    }

    Vphy_reset* dut;
};

std::string length(long edges)
{
    if (edges < 0)
        return fmt("still low after %ld edges", 3 * kPulse);
    return fmt("low for %ld edges, %ld +/- %ld expected", edges, kPulse, kSlack);
}

// Power-up: low through the osc reset and for 2^20 edges after it, with nothing else applied
void test_power_up(VerilatedContext* context)
{
    std::printf("power-up\n");
    Bench bench(context);
    const bool low = bench.reset(5);
    check("phy_rst_n low through rst", low);

    const long edges = bench.edges_until_high(3 * kPulse);
    check("phy_rst_n rises by itself 2^20 edges after rst falls", within(edges, kPulse), length(edges));
    const long high = bench.edges_high(4096);
    check("phy_rst_n stays high after the pulse", high == 4096, fmt("high for %ld edges", high));
}

// A one-cycle request starts a whole pulse
void test_strobe(VerilatedContext* context)
{
    std::printf("one-cycle request\n");
    Bench bench(context);
    bench.settle();

    bench.request(true);
    const long fall = bench.dut->phy_rst_n ? 1 + bench.edges_high(2) : 0;
    check("phy_rst_n falls within two edges of the request", bench.dut->phy_rst_n == 0 && fall <= kSlack,
          fmt("fell %ld edges after the request's edge", fall));
    const long edges = bench.edges_until_high(3 * kPulse);
    check("one-cycle request gives a pulse of 2^20 edges", within(edges, kPulse), length(edges));
    const long high = bench.edges_high(4096);
    check("phy_rst_n stays high after the request's pulse", high == 4096, fmt("high for %ld edges", high));
}

// A request held high is one pulse, not a reset held as long as the request
void test_level(VerilatedContext* context)
{
    std::printf("request held high\n");
    Bench bench(context);
    bench.settle();

    bench.request(false);
    const long edges = bench.edges_until_high(3 * kPulse);
    check("held request gives one pulse of 2^20 edges", within(edges, kPulse), length(edges));
    const long high = bench.edges_high(kPulse + 4096);
    check("phy_rst_n stays high while the request stays high", high == kPulse + 4096,
          fmt("high for %ld edges with host_reset high", high));
    bench.dut->host_reset = 0;
    const long after = bench.edges_high(4096);
    check("dropping the held request starts no pulse", after == 4096, fmt("high for %ld edges", after));
}

// A new request during a pulse restarts the count from that request
void test_restart(VerilatedContext* context)
{
    std::printf("request during a pulse\n");
    Bench bench(context);
    bench.settle();

    bench.request(true);
    const long first = bench.edges_until_high(kPulse / 2);
    check("first pulse still running at its half", first < 0);
    bench.request(true);
    const long original_end = kPulse - kPulse / 2 - 1;
    long low = 0;
    while (low < original_end + 2 * kSlack && bench.dut->phy_rst_n == 0) {
        bench.edge();
        ++low;
    }
    check("phy_rst_n still low past the end of the first pulse", bench.dut->phy_rst_n == 0,
          fmt("%s %ld edges after the second request, the first pulse ending at %ld",
              bench.dut->phy_rst_n ? "rose" : "still low", low, original_end));
    const long rest = bench.edges_until_high(3 * kPulse);
    const long edges = rest < 0 ? -1 : low + rest;
    check("second request restarts a whole 2^20 count", within(edges, kPulse),
          edges < 0 ? length(-1) : fmt("low for %ld edges after the second request, %ld +/- %ld expected", edges,
                                       kPulse, kSlack));
    bench.edges_high(100);

    // several requests close together, the last one counts
    for (int i = 0; i < 4; ++i) {
        bench.request(true);
        bench.edge();
        bench.edge();
    }
    const long burst = bench.edges_until_high(3 * kPulse);
    check("requests three edges apart: the last one starts the count", burst >= 0 && within(burst + 2, kPulse),
          length(burst < 0 ? -1 : burst + 2));
}

// A request already high when rst falls is not an edge, and it gives no stuck reset
void test_request_through_reset(VerilatedContext* context)
{
    std::printf("request high through the osc reset\n");
    Bench bench(context);
    bench.dut->host_reset = 1;
    bench.reset(5);
    const long edges = bench.edges_until_high(3 * kPulse);
    check("request high through rst: one pulse of 2^20 edges from the release", within(edges, kPulse),
          length(edges));
    const long high = bench.edges_high(kPulse + 4096);
    check("phy_rst_n stays high while the request stays high", high == kPulse + 4096,
          fmt("high for %ld edges", high));
}

// The osc reset in mid-pulse and while high, then a request in the first cycle after it
void test_osc_reset(VerilatedContext* context)
{
    std::printf("osc reset in mid-traffic\n");
    Bench bench(context);
    bench.settle();

    // reset while high
    bench.dut->rst = 1;
    bench.dut->eval();
    const bool at_once = bench.dut->phy_rst_n == 0;
    std::printf("  note  phy_rst_n %s when rst rises between edges\n",
                at_once ? "falls at once" : "waits for an edge");
    bool low = bench.reset(3);
    check("osc reset while high pulls phy_rst_n low", low);
    long edges = bench.edges_until_high(3 * kPulse);
    check("after an osc reset phy_rst_n rises 2^20 edges after the release", within(edges, kPulse), length(edges));

    // reset in mid-pulse restarts the count from the release
    bench.request(true);
    bench.edges_until_high(kPulse / 4);
    low = bench.reset(3);
    edges = bench.edges_until_high(3 * kPulse);
    check("osc reset in mid-pulse: low through rst and 2^20 edges after the release", low && within(edges, kPulse),
          length(edges));

    // a request in the first cycle after the osc reset is an edge
    bench.reset(3);
    bench.request(false);
    edges = bench.edges_until_high(3 * kPulse);
    check("request in the first cycle after the osc reset: one pulse counted from it", within(edges, kPulse),
          length(edges));
    bench.dut->host_reset = 0;
    const long high = bench.edges_high(4096);
    check("phy_rst_n stays high after it", high == 4096, fmt("high for %ld edges", high));
}

}  // namespace

int main(int argc, char** argv)
{
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);

    // ports of the module as Verilator sees them, from the build script
    const std::string ports = context->commandArgsPlusMatch("ports=");
    check("ports are clk, rst, host_reset and phy_rst_n only, no lock input",
          ports == "+ports=clk,host_reset,phy_rst_n,rst", ports.empty() ? "no +ports= argument" : ports.substr(7));

    test_power_up(context.get());
    test_strobe(context.get());
    test_level(context.get());
    test_restart(context.get());
    test_request_through_reset(context.get());
    test_osc_reset(context.get());

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
