// Trace unit testbench

#include "Vtrace_unit.h"
#include "Vtrace_unit___024root.h"
#include "trace_bench.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <memory>
#include <set>

using namespace trace;
using TraceBench = Bench<Vtrace_unit, StandinMemory>;

namespace {

Tally tally;

// Background readouts while the writer runs
struct Traffic {
    TraceBench& b;
    bool on = false;
    double gap = 20e6;
    long issued = 0;

    explicit Traffic(TraceBench& bench) : b(bench) {}

    void start()
    {
        on = true;
        schedule();
    }

    void schedule()
    {
        b.at(b.now + gap * (0.5 + uniform()), [this] { tick(); });
    }

    double uniform() { return std::uniform_real_distribution<double>(0.0, 1.0)(b.rng); }

    void tick()
    {
        if (!on)
            return;
        if (b.engine.requests.empty() && !b.engine.reading && !b.engine.request_out) {
            const uint32_t next = b.ring.next;
            const double pick = uniform();
            b.memory.stall_1 = 0.1;
            if (pick < 0.3) {
                b.engine.requests.push_back({next - 2 + static_cast<uint32_t>(b.rng() % 4),
                                             1 + static_cast<int>(b.rng() % 4)});
            } else if (pick < 0.6 && next > kRing) {
                // Read the oldest records around the start of the ones replacing them, at times
                // stretched over the whole start
                b.memory.stall_1 = uniform() < 0.5 ? 0.85 : 0.1;
                b.engine.requests.push_back({next - kRing - 1 + static_cast<uint32_t>(b.rng() % 3),
                                             1 + static_cast<int>(b.rng() % 3)});
            } else {
                const uint32_t back = static_cast<uint32_t>(b.rng() % 9000);
                b.engine.requests.push_back({next - back, 1 + static_cast<int>(b.rng() % 64)});
            }
            ++issued;
        }
        schedule();
    }
};

void show_notes(const std::vector<std::string>& notes)
{
    for (const auto& n : notes)
        std::printf("    %s\n", n.c_str());
}

// Answer of a command, or a failed check when none came
Engine::Answer command(TraceBench& b, int which, int depth, const char* what)
{
    Engine::Answer a{};
    const bool answered = b.command(which, depth, a);
    if (!answered)
        tally.check(false, std::string(what) + ": answered");
    return a;
}

bool trigger_plausible(const TraceBench& b, uint32_t t, double from, double to)
{
    const auto candidates = b.ring.trigger_candidates(from, to);
    return std::find(candidates.begin(), candidates.end(), t) != candidates.end();
}

// Wait for the frozen state, polling STATUS
bool wait_frozen(TraceBench& b, double limit, Engine::Answer& last)
{
    const double end = b.now + limit;
    while (b.now < end) {
        last = command(b, STATUS, 0, "STATUS");
        if (last.state == FROZEN)
            return true;
        b.run_for(200e6);
    }
    return false;
}

// Read records and return their statuses
std::vector<int> statuses(TraceBench& b, uint32_t first, int count)
{
    const size_t before = b.engine.received.size();
    if (!b.read(first, count))
        tally.check(false, "readout of " + std::to_string(count) + " records finished");
    std::vector<int> s;
    for (size_t i = before; i < b.engine.received.size(); ++i)
        s.push_back(b.engine.received[i].status);
    return s;
}

bool all_of(const std::vector<int>& s, int status)
{
    if (s.empty())
        return false;
    for (int v : s)
        if (v != status)
            return false;
    return true;
}

// Read the frozen ring at its ends and around the trigger
void check_frozen_ring(TraceBench& b, uint32_t t, uint32_t stop, int depth, const std::string& tag)
{
    b.settle();
    const uint32_t oldest = stop - kRing;
    const auto before = statuses(b, oldest - 1, 1);
    const auto head = statuses(b, oldest, 64);
    const uint32_t from = t - oldest >= 3 ? t - 3 : oldest;
    const uint32_t to = stop - t >= 4 ? t + 3 : stop - 1;
    const auto around = statuses(b, from, static_cast<int>(to - from + 1));
    const auto tail = statuses(b, stop - 64, 64);
    const auto after = statuses(b, stop, 2);
    tally.check(t - depth == oldest, tag + ": the ring starts at t - P = " + std::to_string(oldest));
    tally.check(!before.empty() && before[0] == OVERWRITTEN,
                tag + ": record t - P - 1 reads OVERWRITTEN");
    tally.check(all_of(head, VALID) && all_of(around, VALID) && all_of(tail, VALID),
                tag + ": records t - P to stop - 1 read VALID at both ends and around t");
    tally.check(all_of(after, NOT_WRITTEN), tag + ": the stop record and the next read NOT_WRITTEN");
}

// Writer cycles of first words and commands, read through the probe signals
struct WriterProbe {
    TraceBench& b;
    long arrivals = 0;
    std::deque<double> recent;   // clk_sram edges of the latest first words at the writer
    double command_time = -1;    // clk_sram edge of the latest command at the writer
    int command_phase = -1;      // clk_sram cycles from the first word before it
    bool command_start = false;  // a record started in that cycle

    explicit WriterProbe(TraceBench& bench) : b(bench) {}

    void sample()
    {
        const auto* root = b.top->rootp;
        if (root->trace_unit__DOT__writer__DOT__start) {
            ++arrivals;
            recent.push_back(b.now);
            if (recent.size() > 8)
                recent.pop_front();
        }
        if (root->trace_unit__DOT__writer__DOT__command_valid) {
            command_time = b.now;
            const double since = recent.empty() ? -b.period[SRAM] : b.now - recent.back();
            command_phase = static_cast<int>(std::lround(since / b.period[SRAM]));
            command_start = root->trace_unit__DOT__writer__DOT__start &&
                            root->trace_unit__DOT__writer__DOT__may_start;
        }
    }

    double arrival_after(double time) const
    {
        for (double t : recent)
            if (t > time)
                return t;
        return -1;
    }
};

// FREEZE rounds and their checks
struct FreezeTally {
    std::string tag;
    int rounds = 0, hits = 0, failed = 0;
    int frozen = 0, stop_next = 0, status_same = 0, last_valid = 0, stop_unwritten = 0, kept = 0;
    std::set<int> phases;
    std::vector<std::string> notes;

    void report() const
    {
        const auto of = [&](int n) {
            return " (" + std::to_string(n) + " of " + std::to_string(rounds) + ")";
        };
        tally.check(rounds > 0 && frozen == rounds,
                    tag + ": FREEZE answers frozen, t unchanged" + of(frozen));
        tally.check(rounds > 0 && stop_next == rounds,
                    tag + ": the answer carries stop = next" + of(stop_next));
        tally.check(rounds > 0 && status_same == rounds,
                    tag + ": a later STATUS reads the answer again" + of(status_same));
        tally.check(rounds > 0 && last_valid == rounds,
                    tag + ": record stop - 1 completes and reads VALID" + of(last_valid));
        tally.check(rounds > 0 && stop_unwritten == rounds,
                    tag + ": record stop is never written and reads NOT_WRITTEN" + of(stop_unwritten));
        tally.check(rounds > 0 && kept == rounds,
                    tag + ": every record from the ARM to stop - 1 reads VALID" + of(kept));
        show_notes(notes);
    }
};

constexpr double kRecordPeriod = 95e6 / 47.46;

// Arm, trigger when asked, and send FREEZE one record period plus offset after the first word that
// arrives. Returns how far the FREEZE cycle lies after the next first word.
double freeze_round(TraceBench& b, WriterProbe& probe, bool triggered, double offset, FreezeTally& t)
{
    // Arm and wait for the first record of this arming
    const auto arm = command(b, ARM, 0, "ARM before FREEZE");
    const long seen = probe.arrivals;
    b.run_until([&] { return probe.arrivals > seen; }, 3e6);
    const double first = probe.recent.empty() ? b.now : probe.recent.back();
    Engine::Answer trigger{};
    if (triggered)
        trigger = command(b, TRIGGER, 0, "TRIGGER before FREEZE");

    // Send FREEZE near the next first word
    const double due = first + kRecordPeriod + offset;
    b.run_until([&] { return b.now >= due; }, 3 * kRecordPeriod);
    const auto f = command(b, FREEZE, 0, "FREEZE");
    const double freeze_time = probe.command_time;
    const bool hit = probe.command_start;
    const int phase = probe.command_phase;

    // Let the record in progress finish and the next first word arrive
    b.run_until([&] { return !probe.recent.empty() && probe.recent.back() > freeze_time; }, 3e6);
    b.run_until([&] {
        const auto* last = b.ring.find(f.stop - 1);
        return last && last->done;
    }, 3e6);
    b.settle();
    const auto s = command(b, STATUS, 0, "STATUS after FREEZE");

    // Read from the first record of this arming to the stop record
    std::vector<int> read;
    const uint32_t span = f.stop - arm.next + 1;
    if (span >= 2 && span <= 64)
        read = statuses(b, arm.next, static_cast<int>(span));
    const auto* last = b.ring.find(f.stop - 1);

    const bool frozen = f.state == FROZEN && (!triggered || trigger.state == TRIGGERED) &&
                        f.trigger == (triggered ? trigger.trigger : 0);
    const bool stop_next = f.stop == f.next;
    const bool status_same = s.state == f.state && s.next == f.next && s.trigger == f.trigger &&
                             s.stop == f.stop;
    const bool last_valid = read.size() >= 2 && read[read.size() - 2] == VALID && last && last->done;
    const bool stop_unwritten = !read.empty() && read.back() == NOT_WRITTEN && b.ring.next == f.stop;
    bool kept = read.size() >= 2;
    for (size_t i = 0; kept && i + 2 < read.size(); ++i)
        kept = read[i] == VALID;

    ++t.rounds;
    t.hits += hit;
    t.phases.insert(phase);
    t.frozen += frozen;
    t.stop_next += stop_next;
    t.status_same += status_same;
    t.last_valid += last_valid;
    t.stop_unwritten += stop_unwritten;
    t.kept += kept;
    const bool passed = frozen && stop_next && status_same && last_valid && stop_unwritten && kept;
    t.failed += !passed;
    if (!passed && t.notes.size() < 6) {
        std::string text = std::string(triggered ? "triggered" : "armed") + ", phase " +
                           std::to_string(phase) + (hit ? " (record start)" : "") + ": answer " +
                           std::to_string(f.state) + "/" + std::to_string(f.next) + "/" +
                           std::to_string(f.trigger) + "/" + std::to_string(f.stop) + ", STATUS " +
                           std::to_string(s.state) + "/" + std::to_string(s.next) + "/" +
                           std::to_string(s.trigger) + "/" + std::to_string(s.stop) +
                           ", ring next " + std::to_string(b.ring.next) + ", records " +
                           std::to_string(arm.next) + " on read";
        for (int v : read)
            text += std::string(" ") + status_name(v);
        t.notes.push_back(text);
    }

    const double target = probe.arrival_after(first);
    return target < 0 ? 0 : freeze_time - target;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);
    const uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 11;
    auto top = std::make_unique<Vtrace_unit>();
    top->arc_event = 0;
    top->arc_fault = 0;
    top->safe_fault = 0;
    TraceBench b(top.get(), seed);
    b.name = "trace";
    b.memory.latency = 3 + static_cast<int>(seed % 6);
    b.memory.stall_0 = 0.02 + 0.06 * static_cast<double>(seed % 5);
    Traffic traffic(b);

    std::printf("trace: unit testbench, seed %llu, read latency %d, write stall %.2f\n",
                static_cast<unsigned long long>(seed), b.memory.latency, b.memory.stall_0);

    // ------------------------------------------------------------------
    std::printf("trace: reset values\n");
    b.run_for(5e6);
    {
        const auto a = command(b, STATUS, 0, "STATUS after reset");
        tally.check(a.state == IDLE && a.next == 0 && a.trigger == 0 && a.stop == 0,
                    "after reset the trace is idle with next, trigger and stop 0");
        b.run_for(20e6);
        tally.check(b.ring.next == 0, "nothing is written while idle");
        const auto s = statuses(b, 0, 2);
        tally.check(all_of(s, NOT_WRITTEN), "records 0 and 1 read NOT_WRITTEN before any arming");
    }

    // ------------------------------------------------------------------
    std::printf("trace: depth 0, safe-state trigger, a full ring with readouts\n");
    {
        command(b, ARM, 0, "ARM 0");
        traffic.start();
        b.run_for(150e6);
        const double fault_time = b.now;
        top->safe_fault = 1;
        top->eval();
        b.run_for(2e6);
        const auto status = command(b, STATUS, 0, "STATUS after trigger");
        tally.check(status.state == TRIGGERED, "a rising safe_fault triggers the armed trace");
        tally.check(trigger_plausible(b, status.trigger, fault_time, fault_time + 80e3),
                    "the trigger record is the record being written, or the next, within 80 ns");
        tally.check(status.stop == status.trigger + kRing, "depth 0 stops before t + 8192");
        Engine::Answer frozen{};
        const bool froze = wait_frozen(b, 18e9, frozen);
        traffic.on = false;
        tally.check(froze && frozen.stop == status.stop && frozen.trigger == status.trigger,
                    "the writer freezes with trigger and stop unchanged");
        tally.check(b.ring.next == status.stop, "the last record started is stop - 1");
        tally.check(b.ring.next > kRing, "the ring wrapped (" + std::to_string(b.ring.next) +
                                             " records)");
        check_frozen_ring(b, status.trigger, status.stop, 0, "depth 0");
        top->safe_fault = 0;
        b.run_for(1e6);
    }

    // ------------------------------------------------------------------
    std::printf("trace: depth 8191, TRIGGER command\n");
    {
        const uint32_t before = b.ring.next;
        command(b, ARM, 8191, "ARM 8191");
        b.run_for(40e6);
        tally.check(b.ring.next > before, "ARM after a freeze writes again");
        const auto a = command(b, TRIGGER, 0, "TRIGGER");
        tally.check(a.state == TRIGGERED || a.state == FROZEN, "TRIGGER answers triggered");
        tally.check(trigger_plausible(b, a.trigger, a.accepted, a.done),
                    "TRIGGER takes the record being written or the next");
        tally.check(a.stop == a.trigger + 1, "depth 8191 stops before t + 1");
        Engine::Answer frozen{};
        tally.check(wait_frozen(b, 1e9, frozen) && b.ring.next == a.stop,
                    "the writer freezes after record t");
        const auto again = command(b, TRIGGER, 0, "TRIGGER when frozen");
        tally.check(again.state == FROZEN && again.trigger == a.trigger,
                    "TRIGGER while frozen changes nothing");
        check_frozen_ring(b, a.trigger, a.stop, 8191, "depth 8191");
    }

    // ------------------------------------------------------------------
    std::printf("trace: depth 4096, arc trigger during a readout\n");
    {
        command(b, ARM, 4096, "ARM 4096");
        traffic.start();
        const uint32_t armed_at = b.ring.next;
        b.run_until([&] { return b.ring.next >= armed_at + 4100; }, 10e9);
        traffic.on = false;
        b.settle();

        // Race single reads against the writer: the oldest record just after its replacement
        // has started, and the record about to be replaced with a slow read across the start
        const long rechecked = b.judge.overwritten_after_read;
        int early = 0;
        const double period = 95e6 / 47.46;
        for (int round = 0; round < 40; ++round) {
            if (round % 2 == 0) {
                // Let the reader overtake a slowed writer inside the slot
                const double write_stall = b.memory.stall_0;
                b.memory.stall_0 = 0.7;
                b.memory.bypass = true;
                b.run_until([&] { return b.ring.in_record && b.ring.index < 3; }, 5e6);
                b.memory.stall_1 = 0.0;
                const auto s = statuses(b, b.ring.next - 1 - kRing, 1);
                early += !s.empty() && s[0] == OVERWRITTEN;
                b.memory.stall_0 = write_stall;
                b.memory.bypass = false;
            } else {
                // Start a slow read 60 to 170 ns before the replacement starts, or a fast one 100
                // to 370 ns before it, so that the replacement starts during the 32 reads
                const bool slow = round % 4 == 1;
                b.run_until([&] { return !b.ring.in_record; }, 5e6);
                const double lead = slow ? 60e3 + 12e3 * (round / 4) : 100e3 + 30e3 * (round / 4);
                const double due = b.ring.records.back().start + period - lead;
                b.run_until([&] { return b.now >= due; }, 5e6);
                b.memory.stall_1 = slow ? 0.85 : 0.0;
                statuses(b, b.ring.next - kRing, 1);
            }
            b.settle();
        }
        b.memory.stall_1 = 0.1;
        tally.check(early == 20, "a record whose replacement has started reads OVERWRITTEN (" +
                                     std::to_string(early) + " of 20)");
        tally.check(b.judge.overwritten_after_read > rechecked,
                    "a record replaced during its read reads OVERWRITTEN at the second check (" +
                        std::to_string(b.judge.overwritten_after_read - rechecked) + " of 20)");
        b.run_until([&] { return b.ring.next >= armed_at + 4200; }, 10e9);
        const size_t before = b.engine.received.size();
        b.engine.requests.push_back({b.ring.next - 200, 64});
        b.run_until([&] { return b.engine.received.size() >= before + 10; }, 1e9);
        const bool mid_readout = b.engine.reading;
        const double arc_time = b.now;
        b.arc_event_next = 1 << (b.rng() % 4);
        b.run_for(2e6);
        const auto a = command(b, STATUS, 0, "STATUS after arc");
        tally.check(mid_readout && a.state == TRIGGERED,
                    "an arc event during a readout triggers the trace");
        tally.check(trigger_plausible(b, a.trigger, arc_time, arc_time + 80e3),
                    "the arc trigger record is the record being written, or the next");
        tally.check(a.stop == a.trigger + kRing - 4096, "depth 4096 stops before t + 4096");
        b.settle();
        tally.check(b.engine.received.size() == before + 64, "the readout finished whole");
        Engine::Answer frozen{};
        tally.check(wait_frozen(b, 10e9, frozen) && b.ring.next == a.stop,
                    "the writer freezes at the stop record");
        check_frozen_ring(b, a.trigger, a.stop, 4096, "depth 4096");
    }

    // ------------------------------------------------------------------
    std::printf("trace: latched arc fault trigger, FREEZE\n");
    {
        top->arc_fault = 0x4;
        b.run_for(1e6);
        command(b, ARM, 8191, "ARM with a fault latched");
        b.run_for(20e6);
        const auto held = command(b, STATUS, 0, "STATUS with the fault held");
        tally.check(held.state == ARMED, "a fault already latched when armed does not trigger");
        top->arc_fault = 0;
        b.run_for(1e6);
        const double fault_time = b.now;
        top->arc_fault = 0x2;
        b.run_for(1e6);
        const auto a = command(b, STATUS, 0, "STATUS after arc fault");
        tally.check(a.state != ARMED && trigger_plausible(b, a.trigger, fault_time, fault_time + 80e3),
                    "a newly latched arc fault triggers");
        top->arc_fault = 0;

        command(b, ARM, 100, "ARM 100");
        b.run_for(30e6 + 1e3 * (b.rng() % 2000));
        const auto f = command(b, FREEZE, 0, "FREEZE");
        const uint32_t started = b.ring.next;
        tally.check(f.state == FROZEN && f.trigger == 0, "FREEZE answers frozen without a trigger");
        tally.check(f.stop >= b.ring.next_at(f.accepted) && f.stop <= b.ring.next_at(f.done),
                    "FREEZE sets stop to next as the command executes");
        (void)started;
        b.run_for(20e6);
        const auto* last = b.ring.find(f.stop - 1);
        tally.check(b.ring.next == f.stop && last && last->done,
                    "the current record completes and no other starts");
        const auto s = statuses(b, f.stop - 1, 2);
        tally.check(s.size() == 2 && s[0] == VALID && s[1] == NOT_WRITTEN,
                    "the last record reads VALID and the stop record NOT_WRITTEN");
        tally.check(top->stat_lost == 0, "no record was lost at the capture so far");
    }

    // ------------------------------------------------------------------
    std::printf("trace: FREEZE in the cycle a record starts, armed and triggered\n");
    WriterProbe probe(b);
    b.on_sram_edge = [&probe] { probe.sample(); };

    // Correct the send time after every round from where FREEZE landed
    double bias = 0;
    {
        std::uniform_real_distribution<double> dither(-3e3, 3e3);
        for (int triggered = 0; triggered < 2; ++triggered) {
            FreezeTally exact;
            exact.tag = std::string("record start, ") + (triggered ? "triggered" : "armed");
            for (int round = 0; round < 40 && exact.hits < 4 && exact.failed < 4; ++round) {
                const double error = freeze_round(b, probe, triggered, bias, exact);
                bias -= (exact.rounds == 1 && !triggered ? 1.0 : 0.5) * error;
                bias += dither(b.rng);
            }
            std::printf("  %s: %d of %d FREEZE commands met a first word\n", exact.tag.c_str(),
                        exact.hits, exact.rounds);
            tally.check(exact.hits >= 4, exact.tag + ": FREEZE met the first word of a record in " +
                                             std::to_string(exact.hits) + " commands");
            exact.report();
        }
    }

    // ------------------------------------------------------------------
    std::printf("trace: FREEZE at every phase of the record period\n");
    {
        FreezeTally sweep;
        sweep.tag = "phase sweep";
        const int cycles = static_cast<int>(kRecordPeriod / b.period[SRAM]);
        std::uniform_real_distribution<double> unit(0.0, 1.0);

        // Aim at the clk_sram cycles of the period not yet reached, in turn, and at random ones
        // once every cycle has been reached. Stop early on a broken writer to keep the run short.
        const auto reached = [&] {
            int count = 0;
            for (int phase = 0; phase < cycles; ++phase)
                count += sweep.phases.count(phase) > 0;
            return count;
        };
        int wanted = 0;
        int round = 0;
        for (; round < 500 && (round < 256 || reached() < cycles) && sweep.failed < 8; ++round) {
            int phase = static_cast<int>(b.rng() % cycles);
            for (int step = 0; step < cycles; ++step) {
                const int candidate = (wanted + step) % cycles;
                if (!sweep.phases.count(candidate)) {
                    phase = candidate;
                    break;
                }
            }
            wanted = (phase + 1) % cycles;
            const double desired = (phase + 0.5 * unit(b.rng)) * b.period[SRAM];
            const double error = freeze_round(b, probe, round % 2, bias + desired, sweep);
            if (std::fabs(desired - error) < kRecordPeriod / 2)
                bias += 0.25 * (desired - error);
            if ((round + 1) % 100 == 0)
                std::printf("  phase sweep: %d commands, %zu phases, %d at a record start\n",
                            round + 1, sweep.phases.size(), sweep.hits);
        }
        tally.check(reached() == cycles,
                    "phase sweep: FREEZE reached the writer in " + std::to_string(reached()) +
                        " of the " + std::to_string(cycles) + " clk_sram cycles of a record period (" +
                        std::to_string(round) + " commands, " + std::to_string(sweep.hits) +
                        " at a record start)");
        sweep.report();
    }
    b.on_sram_edge = nullptr;

    // ------------------------------------------------------------------
    std::printf("trace: rst_eth alone in mid-traffic\n");
    {
        command(b, ARM, 0, "ARM 0");
        b.run_for(10e6);
        const uint32_t written_before = b.ring.next;
        int aborted = 0;
        for (int round = 0; round < 6; ++round) {
            b.settle();
            const size_t before = b.engine.received.size();
            b.engine.requests.push_back({b.ring.next - 100, 64});
            b.engine.commands.push_back({STATUS, 0});
            b.run_until([&] { return b.engine.received.size() >= before + 1 + round * 7; }, 1e9);
            aborted += b.engine.reading;
            b.reset(ETH, 50e3 + 20e3 * round);
            b.engine.reset();

            // Queue a command and a readout for the first clk_eth cycle after the release
            const size_t answers = b.engine.answers.size();
            const size_t records = b.engine.received.size();
            b.engine.commands.push_back({STATUS, 0});
            b.engine.requests.push_back({b.ring.next - 5, 3});
            b.run_until([&] { return !top->rst_eth; }, 1e6);
            const bool first_cycle = top->tc_valid && top->tr_valid;
            b.settle();
            const bool armed = b.engine.answers.size() == answers + 1 &&
                               b.engine.answers.back().state == ARMED;
            bool valid = b.engine.received.size() == records + 3;
            for (size_t i = records; valid && i < b.engine.received.size(); ++i)
                valid = b.engine.received[i].status == VALID;
            tally.check(first_cycle && armed && valid,
                        "round " + std::to_string(round) +
                            ": a command and a readout in the first cycle after rst_eth are served");
            b.run_for(3e6);
        }
        tally.check(aborted >= 4, "rst_eth cut readouts in flight");
        tally.check(b.ring.next > written_before + 30, "the writer kept writing through rst_eth");
    }

    // ------------------------------------------------------------------
    std::printf("trace: rst_loop alone in mid-traffic\n");
    {
        traffic.start();
        const long cuts_before = b.ring.cut_records;
        for (int round = 0; round < 12; ++round) {
            b.run_for(7e6 + 1e3 * (b.rng() % 3000));
            // Aim half of the resets into the writing of a record
            if (round % 2 == 0)
                b.run_until([&] { return b.ring.in_record && b.ring.index > 4; }, 5e6);
            b.reset(LOOP, 100e3 + 1e3 * (b.rng() % 400));
        }
        b.run_until([&] { return !top->rst_loop; }, 1e6);
        const uint32_t after_reset = b.ring.next;
        b.run_for(10e6);
        traffic.on = false;
        b.settle();
        tally.check(b.ring.cut_records > cuts_before,
                    "loop resets cut records in the writer (" +
                        std::to_string(b.ring.cut_records - cuts_before) + ")");
        tally.check(b.ring.bad_cuts == 0, "every cut record holds a model prefix and zero words");
        tally.check(static_cast<long>(top->stat_cut) == b.ring.cut_records,
                    "stat_cut counts the cut records");
        tally.check(top->stat_lost == 0, "no record lost at the capture after the loop resets");
        const auto s = statuses(b, after_reset + 1, 3);
        tally.check(b.ring.next >= after_reset + 4 && all_of(s, VALID),
                    "records written after the last loop reset read VALID");
    }

    // ------------------------------------------------------------------
    std::printf("trace: rst_sram alone in mid-traffic\n");
    {
        int cut = 0, commands_cut = 0;
        for (int round = 0; round < 8; ++round) {
            command(b, ARM, 50, "ARM 50");
            traffic.start();
            b.run_for(3e6 + 1e3 * (b.rng() % 4000));
            b.engine.requests.push_back({b.ring.next - 300, 64});
            b.run_for(1e3 * (b.rng() % 3000));

            // In odd rounds hit a command on its way through the crossings as well
            if (round % 2) {
                b.engine.commands.push_back({STATUS, 0});
                b.run_until([&] { return b.engine.command_wait; }, 1e6);
                b.run_for(1e3 * (b.rng() % 60));
                commands_cut += b.engine.command_wait;
            }
            cut += b.engine.reading;
            b.reset(SRAM, 40e3 + 10e3 * round);
            traffic.on = false;

            // Everything in flight across the reset must be answered
            b.settle();
            const auto after = command(b, STATUS, 0, "STATUS after rst_sram");
            tally.check(b.engine.idle() && after.state == IDLE && after.next == 0,
                        "round " + std::to_string(round) +
                            ": every request across rst_sram is answered, then idle with next 0");

            // Reset again with the engine idle, and land a command and a readout at a different
            // clk_eth cycle around the release in each round, from three cycles before to four
            // after
            b.reset(SRAM, 40e3);
            b.run_until([&] { return !top->rst_sram; }, 1e6);
            b.run_until([&] { return b.now >= b.release_at[SRAM] + (round - 3) * b.period[ETH]; },
                        1e6);
            const size_t answers = b.engine.answers.size();
            const size_t records = b.engine.received.size();
            b.engine.commands.push_back({STATUS, 0});
            b.engine.requests.push_back({0, 3});
            b.settle();
            const bool answered = b.engine.answers.size() == answers + 1 &&
                                  b.engine.answers.back().state == IDLE &&
                                  b.engine.answers.back().next == 0;
            bool not_written = b.engine.received.size() == records + 3;
            for (size_t i = records; not_written && i < b.engine.received.size(); ++i)
                not_written = b.engine.received[i].status == NOT_WRITTEN;
            tally.check(answered && not_written,
                        "round " + std::to_string(round) + ": a command and a readout " +
                            std::to_string(round - 3) +
                            " clk_eth cycles from the release are answered idle, NOT_WRITTEN");
        }
        tally.check(cut >= 6 && commands_cut >= 3,
                    "rst_sram met a readout in flight in " + std::to_string(cut) +
                        " of 8 rounds and a command in " + std::to_string(commands_cut) + " of 4");
        const auto old = statuses(b, 0xfffffff0u, 20);
        tally.check(all_of(old, NOT_WRITTEN),
                    "numbers before 0 read NOT_WRITTEN after an sram reset");
        const auto a = command(b, ARM, 10, "ARM after the sram reset");
        b.run_for(20e6);
        const auto* first = b.ring.find(0);
        tally.check(a.state == ARMED && a.next == 0 && first && first->done,
                    "after ARM the writer starts again at record 0");
        const auto s = statuses(b, 0, 5);
        tally.check(all_of(s, VALID), "records 0 to 4 of the new numbering read VALID");
    }

    // ------------------------------------------------------------------
    std::printf("trace: rst_dp alone\n");
    {
        command(b, ARM, 10, "ARM 10");
        b.run_for(5e6);
        top->arc_fault = 0x1;
        b.reset(DP, 60e3);
        top->arc_fault = 0;
        b.run_for(2e6);
        const auto a = command(b, STATUS, 0, "STATUS after rst_dp");
        tally.check(a.state == ARMED, "a dp reset does not trigger the trace");
        const double arc_time = b.now;
        b.arc_event_next = 0x8;
        b.run_for(2e6);
        const auto t = command(b, STATUS, 0, "STATUS after the arc");
        tally.check(t.state == TRIGGERED && trigger_plausible(b, t.trigger, arc_time, arc_time + 80e3),
                    "an arc right after the dp reset triggers");
    }

    // ------------------------------------------------------------------
    b.settle();
    std::printf("trace: %ld records matched the model, %ld readout records (%ld VALID, %ld "
                "OVERWRITTEN of which %ld after a full read, %ld NOT_WRITTEN), %ld readouts in "
                "the background\n",
                b.ring.matched, static_cast<long>(b.engine.received.size()), b.judge.valid,
                b.judge.overwritten, b.judge.overwritten_after_read, b.judge.not_written,
                traffic.issued);
    {
        double answer_min = 1e18, answer_max = 0, first_min = 1e18, first_max = 0;
        for (const auto& a : b.engine.answers) {
            answer_min = std::min(answer_min, a.done - a.accepted);
            answer_max = std::max(answer_max, a.done - a.accepted);
        }
        for (const auto& r : b.engine.received)
            if (r.first && r.status == VALID) {
                first_min = std::min(first_min, r.header - r.requested);
                first_max = std::max(first_max, r.header - r.requested);
            }
        std::printf("trace: command answers %.0f to %.0f clk_eth cycles after the request, first "
                    "VALID header %.2f to %.2f us after it\n", answer_min / b.period[ETH],
                    answer_max / b.period[ETH], first_min * 1e-6, first_max * 1e-6);
    }
    tally.check(b.ring.mismatched == 0 && b.ring.matched > 15000,
                "every written record equals the model bit for bit");
    show_notes(b.ring.notes);
    tally.check(b.ring.address_errors == 0, "every write goes to 0x40000 + (n mod 8192) x 32 + word");
    tally.check(b.ring.gaps_unexplained == 0, "no period is skipped while the trace is armed");
    tally.check(b.judge.wrong_status == 0, "every record status follows the three-step check");
    tally.check(b.judge.wrong_data == 0, "every VALID record holds exactly the written words");
    show_notes(b.judge.notes);
    tally.check(b.judge.overwritten_after_read > 0,
                "records overwritten during their read were caught by the second check");
    tally.check(b.judge.not_written_in_progress > 0,
                "records read while being written came back NOT_WRITTEN (" +
                    std::to_string(b.judge.not_written_in_progress) + ")");
    tally.check(b.engine.stream_errors == 0 && b.engine.spurious == 0,
                "the record stream has a header and 32 data beats per record, zero unless VALID");
    show_notes(b.engine.notes);
    tally.check(b.valid_in_reset == 0, "no valid or ready while its own domain is in reset");
    tally.check(b.arm_errors == 0, "every ARM answers armed with trigger and stop 0");

    top->final();
    std::printf("%d passed, %d failed\n", tally.passed, tally.failed);
    return tally.failed == 0 ? 0 : 1;
}
