// Trace unit bench harness
#pragma once

#include <verilated.h>

#include <algorithm>
#include <cstdlib>
#include <array>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace trace {

constexpr int kWords = 32;
constexpr uint64_t kMask36 = (1ull << 36) - 1;
constexpr uint32_t kRing = 8192;
using Record = std::array<uint64_t, kWords>;

enum Status { VALID = 0, OVERWRITTEN = 1, NOT_WRITTEN = 2 };
enum State { IDLE = 0, ARMED = 1, TRIGGERED = 2, FROZEN = 3 };
enum Command { STATUS = 0, ARM = 1, TRIGGER = 2, FREEZE = 3 };
enum Domain { LOOP = 0, SRAM = 1, ETH = 2, DP = 3, DOMAINS = 4 };

inline const char* status_name(int status)
{
    static const char* names[] = {"VALID", "OVERWRITTEN", "NOT_WRITTEN", "?"};
    return names[status & 3];
}

// Checks and their tally
struct Tally {
    int passed = 0;
    int failed = 0;
    void check(bool ok, const std::string& what)
    {
        if (ok)
            ++passed;
        else
            ++failed;
        std::printf("  %s  %s\n", ok ? "pass" : "FAIL", what.c_str());
        std::fflush(stdout);
    }
};

// A bit string filled from the most significant bit
class Bits {
public:
    void put(uint64_t value, int width)
    {
        for (int i = width - 1; i >= 0; --i)
            bits_.push_back((value >> i) & 1);
    }
    void put_wide(const uint32_t* words, int width)
    {
        for (int i = width - 1; i >= 0; --i)
            bits_.push_back((words[i / 32] >> (i % 32)) & 1);
    }
    Record record() const
    {
        Record r{};
        for (int w = 0; w < kWords; ++w) {
            uint64_t v = 0;
            for (int b = 0; b < 36; ++b)
                v = (v << 1) | bits_[w * 36 + b];
            r[w] = v;
        }
        return r;
    }

private:
    std::vector<uint8_t> bits_;
};

// Loop-domain inputs as rfg_fixed and the loops present them
struct LoopInputs {
    std::array<std::array<uint32_t, 7>, 4> meas{};
    std::array<uint64_t, 4> ctl{};
    std::array<uint32_t, 4> freq{};
    uint8_t meas_new = 0, ctl_strobe = 0, blank = 0, fault = 0, pulse_on = 0;

    void reset_values()
    {
        for (auto& m : meas)
            m.fill(0);
        ctl.fill(0);
        freq.fill(102261126u);
        meas_new = ctl_strobe = 0;
        blank = fault = 0xf;
        pulse_on = 0;
    }
};

// Reference model of the record content
struct CaptureModel {
    struct Entry {
        int epoch;
        uint32_t stamp;
        double time;
        Record data;
    };
    int cycle = 0;
    uint32_t stamp = 0;
    std::array<uint32_t, 4> seen{};
    int epoch = 0;
    std::vector<Entry> records;

    void reset()
    {
        cycle = 0;
        stamp = 0;
        seen.fill(0);
        ++epoch;
    }

    // One clk_loop edge out of reset, with the inputs held before it
    void step(const LoopInputs& in, double time)
    {
        std::array<uint32_t, 4> flags{};
        for (int k = 0; k < 4; ++k) {
            const uint32_t now = ((in.meas_new >> k) & 1) << 4 | ((in.ctl_strobe >> k) & 1) << 3 |
                                 ((in.blank >> k) & 1) << 2 | ((in.fault >> k) & 1) << 1 |
                                 ((in.pulse_on >> k) & 1);
            flags[k] = seen[k] | now;
        }
        if (cycle == 94) {
            Bits bits;
            for (int k = 0; k < 4; ++k) {
                bits.put_wide(in.meas[k].data(), 193);
                bits.put(in.ctl[k], 44);
                bits.put(in.freq[k], 32);
                bits.put(stamp, 13);
                bits.put(1, 1);
                bits.put(flags[k], 5);
            }
            records.push_back({epoch, stamp, time, bits.record()});
            cycle = 0;
            stamp = (stamp + 1) & 0x1fff;
            seen.fill(0);
        } else {
            seen = flags;
            ++cycle;
        }
    }
};

// Stimulus of the loop-domain inputs
struct LoopStimulus {
    std::array<int, 4> meas_phase{};
    std::array<int, 4> ctl_phase{};
    uint64_t cycle = 0;
    double jitter = 0.01;
    double toggle = 1.0 / 400;

    void init(std::mt19937_64& rng)
    {
        for (int k = 0; k < 4; ++k) {
            meas_phase[k] = static_cast<int>(rng() % 95);
            ctl_phase[k] = static_cast<int>(rng() % 95);
        }
    }

    void advance(LoopInputs& in, std::mt19937_64& rng)
    {
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        ++cycle;
        in.meas_new = 0;
        in.ctl_strobe = 0;
        for (int k = 0; k < 4; ++k) {
            // Let the measurement crossing move its arrival by a cycle now and then
            if (unit(rng) < jitter)
                meas_phase[k] = (meas_phase[k] + (unit(rng) < 0.5 ? 1 : 94)) % 95;
            if ((cycle + meas_phase[k]) % 95 == 0) {
                in.meas_new |= 1 << k;
                for (int w = 0; w < 7; ++w)
                    in.meas[k][w] = static_cast<uint32_t>(rng());
                in.meas[k][6] &= 1;
            }
            if ((cycle + ctl_phase[k]) % 95 == 0) {
                in.ctl_strobe |= 1 << k;
                in.ctl[k] = rng() & ((1ull << 44) - 1);
                in.freq[k] = static_cast<uint32_t>(rng());
            }
            if (unit(rng) < toggle)
                in.blank ^= 1 << k;
            if (unit(rng) < toggle)
                in.fault ^= 1 << k;
            if (unit(rng) < toggle)
                in.pulse_on ^= 1 << k;
        }
    }
};

// Ring as the writer wrote it, seen at client port 0
struct RingChecker {
    struct Written {
        uint32_t number;
        double start;
        double complete;
        bool done;
        Record data;
    };
    int epoch = 0;
    uint32_t next = 0;
    bool in_record = false;
    int index = 0;
    Written current{};
    std::vector<Written> records;  // by number, this sram epoch
    std::vector<Written> previous; // the epoch before the last sram reset
    std::vector<double> discontinuities;

    // model matching
    size_t model_pointer = 0;
    double last_matched_start = -1;
    long matched = 0, mismatched = 0, cut_records = 0, bad_cuts = 0;
    long gaps = 0, gaps_unexplained = 0, address_errors = 0;
    std::vector<std::string> notes;

    void note(const std::string& s)
    {
        if (notes.size() < 12)
            notes.push_back(s);
    }

    void sram_reset(double time)
    {
        ++epoch;
        previous.swap(records);
        records.clear();
        next = 0;
        in_record = false;
        index = 0;
        discontinuities.push_back(time);
    }

    uint32_t next_at(double time) const
    {
        uint32_t n = 0;
        auto it = std::upper_bound(records.begin(), records.end(), time,
                                   [](double t, const Written& w) { return t < w.start; });
        n = static_cast<uint32_t>(it - records.begin());
        return n;
    }

    // Trigger records the writer can take at some time in a window: the record in progress, or
    // the next one between records
    std::vector<uint32_t> trigger_candidates(double from, double to) const
    {
        std::vector<double> times{from};
        for (const auto& r : records) {
            if (r.start > from && r.start <= to)
                times.push_back(r.start);
            if (r.done && r.complete > from && r.complete <= to)
                times.push_back(r.complete);
        }
        std::vector<uint32_t> out;
        for (double t : times) {
            const uint32_t n = next_at(t);
            const bool in_progress = n > 0 && !(records[n - 1].done && records[n - 1].complete <= t);
            out.push_back(in_progress ? n - 1 : n);
        }
        return out;
    }

    const Written* find(uint32_t number) const
    {
        return number < records.size() ? &records[number] : nullptr;
    }

    // Client port 0 before a clk_sram edge at time, with the edge period
    void on_port(bool valid, bool ready, uint32_t addr, uint64_t data, double time,
                 double period, const CaptureModel& model)
    {
        if (valid && !in_record) {
            current = Written{next, time - period, 0, false, Record{}};
            records.push_back(current);
            ++next;
            in_record = true;
            index = 0;
        }
        if (!(valid && ready))
            return;
        const uint32_t expected = 0x40000u | ((current.number % kRing) << 5) | index;
        if (addr != expected) {
            if (address_errors++ < 5)
                note("write to " + hex(addr) + " where " + hex(expected) + " was due");
        }
        current.data[index] = data & kMask36;
        if (++index == kWords) {
            current.complete = time;
            current.done = true;
            records[current.number] = current;
            in_record = false;
            match(current, model);
        }
    }

    static std::string hex(uint64_t v)
    {
        char b[32];
        std::snprintf(b, sizeof b, "0x%llx", static_cast<unsigned long long>(v));
        return b;
    }

    bool explained(double from, double to) const
    {
        for (double t : discontinuities)
            if (t >= from - 1e3 && t <= to)
                return true;
        return false;
    }

    // Compare a finished record with the model records after the last match
    void match(const Written& w, const CaptureModel& model)
    {
        const auto& list = model.records;
        int zero_tail = 0;
        while (zero_tail < kWords && w.data[kWords - 1 - zero_tail] == 0)
            ++zero_tail;
        bool complete_flags = true;
        for (int k = 0; k < 4; ++k)
            if (!((w.data[8 * k + 7] >> 5) & 1))
                complete_flags = false;

        size_t found = list.size();
        for (size_t j = model_pointer; j < list.size(); ++j)
            if (list[j].data == w.data) {
                found = j;
                break;
            }
        if (found < list.size()) {
            ++matched;
            if (found != model_pointer && last_matched_start >= 0) {
                ++gaps;
                if (!explained(last_matched_start, w.start)) {
                    ++gaps_unexplained;
                    note("record " + std::to_string(w.number) + " skips " +
                         std::to_string(found - model_pointer) + " periods");
                }
            }
            model_pointer = found + 1;
            last_matched_start = w.start;
            return;
        }

        // A record cut by a loop reset holds a prefix of a model record and zero words
        if (!complete_flags && explained(w.start - 100e3, w.complete)) {
            const int kept = kWords - zero_tail;
            bool ok = kept == 0;
            for (size_t j = model_pointer; !ok && j < list.size(); ++j)
                ok = std::equal(w.data.begin(), w.data.begin() + kept, list[j].data.begin());
            ++cut_records;
            if (!ok) {
                ++bad_cuts;
                note("cut record " + std::to_string(w.number) + " matches no model prefix");
            }
            return;
        }
        ++mismatched;
        if (std::getenv("TRACE_DUMP")) {
            for (int i = 0; i < kWords; ++i)
                std::printf("    word %2d %09llx\n", i, static_cast<unsigned long long>(w.data[i]));
            for (size_t j = model_pointer; j < list.size() && j < model_pointer + 3; ++j) {
                std::printf("    model %zu epoch %d stamp %u\n", j, list[j].epoch, list[j].stamp);
                for (int i = 0; i < kWords; ++i)
                    std::printf("      %09llx\n", static_cast<unsigned long long>(list[j].data[i]));
            }
        }
        note("record " + std::to_string(w.number) + " at " + std::to_string(w.start * 1e-6) +
             " us matches no model record");
    }
};

// Client port stand-in for the unit bench: fixed priority, one request per cycle, in order
struct StandinMemory {
    std::vector<uint64_t> memory;
    std::deque<std::pair<uint64_t, uint64_t>> in_flight;
    uint64_t cycle = 0, reads = 0, writes = 0, busy = 0;
    int latency = 5;
    double stall_0 = 0.05, stall_1 = 0.1;

    // Serve client 1 in a cycle in which client 0 waits, which slows the writer against a reader
    // more than the real controller ever does
    bool bypass = false;

    StandinMemory() : memory(1u << 19)
    {
        std::mt19937_64 fill(99);
        for (auto& w : memory)
            w = fill() & kMask36;
    }

    template <class V>
    void before_edge(V* top, std::mt19937_64& rng, bool& take_0, bool& take_1)
    {
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        const bool in_reset = top->rst_sram;
        top->c0_ready = !in_reset && top->c0_valid && unit(rng) >= stall_0;
        top->c1_ready = !in_reset && top->c1_valid && (!top->c0_valid || (bypass && !top->c0_ready)) &&
                        unit(rng) >= stall_1;
        top->eval();
        take_0 = top->c0_valid && top->c0_ready;
        take_1 = top->c1_valid && top->c1_ready;
        if (take_0) {
            memory[top->c0_addr] = top->c0_wdata & kMask36;
            ++writes;
        }
        if (take_1) {
            in_flight.push_back({cycle + latency, memory[top->c1_addr]});
            ++reads;
        }
        busy += take_0 || take_1;
        ++cycle;
    }

    template <class V>
    void after_edge(V* top)
    {
        top->c1_rvalid = 0;
        if (top->rst_sram) {
            in_flight.clear();
            return;
        }
        if (!in_flight.empty() && in_flight.front().first == cycle) {
            top->c1_rvalid = 1;
            top->c1_rdata = in_flight.front().second;
            in_flight.pop_front();
        }
    }
};

// Engine model on clk_eth: TRACE_CONTROL and TRACE_READ requests and the record stream
struct Engine {
    struct Answer {
        int command, depth;
        double accepted, done;
        int state;
        uint32_t next, trigger, stop;
    };
    struct Readout {
        uint32_t first;
        int count;
        double accepted = 0;
    };
    struct Received {
        uint32_t number;
        int status;
        double requested, header;
        Record data;
        bool first = false;
    };

    std::deque<std::pair<int, int>> commands;
    std::vector<Answer> answers;
    bool command_out = false, command_wait = false;
    double command_accepted = 0;
    int command_current = 0, depth_current = 0;

    std::deque<Readout> requests;
    bool request_out = false;
    bool reading = false;
    Readout active{};
    int record_index = 0, beat = 0;
    bool header_seen = false;
    double header_time = 0;
    Received building{};
    std::vector<Received> received;
    double ready_rate = 0.8;

    // Line-rate pacing: bytes on the wire per beat, with one byte per clk_eth cycle
    bool paced = false;
    double tokens = 0;
    double header_bytes = 8, word_bytes = 4.5, frame_bytes = 62;
    long stream_errors = 0, spurious = 0;
    std::vector<std::string> notes;
    std::function<void(const Received&)> on_record;

    void note(const std::string& s)
    {
        if (notes.size() < 12)
            notes.push_back(s);
    }

    bool idle() const
    {
        return commands.empty() && !command_out && !command_wait && requests.empty() &&
               !request_out && !reading;
    }

    void reset()
    {
        command_out = command_wait = false;
        request_out = reading = false;
        commands.clear();
        requests.clear();
    }

    template <class V>
    void before_edge(V* top, double now)
    {
        if (top->rst_eth)
            return;
        if (command_out && top->tc_valid && top->tc_ready) {
            command_out = false;
            command_wait = true;
            command_accepted = now;
        }
        if (top->tc_done) {
            if (!command_wait) {
                ++spurious;
                note("tc_done without a command");
            } else {
                answers.push_back({command_current, depth_current, command_accepted, now,
                                   top->tc_state, top->tc_next, top->tc_trigger, top->tc_stop});
                command_wait = false;
            }
        }
        if (request_out && top->tr_valid && top->tr_ready) {
            if (paced)
                tokens -= frame_bytes;
            request_out = false;
            reading = true;
            active.accepted = now;
            record_index = 0;
            beat = 0;
            header_seen = false;
        }
        if (top->rec_valid && top->rec_header && !header_seen && reading) {
            header_seen = true;
            header_time = now;
        }
        if (top->rec_valid && top->rec_ready)
            take_beat(top, now);
    }

    template <class V>
    void take_beat(V* top, double)
    {
        if (!reading) {
            ++spurious;
            note("record beat with no readout");
            return;
        }
        const uint32_t expected = active.first + static_cast<uint32_t>(record_index);
        if (beat == 0) {
            if (!top->rec_header || top->rec_number != expected || top->rec_status > 2) {
                ++stream_errors;
                note("header expected for record " + std::to_string(expected));
            }
            building = Received{expected, top->rec_status, active.accepted, header_time, Record{},
                                record_index == 0};
        } else {
            if (top->rec_header) {
                ++stream_errors;
                note("header in the data of record " + std::to_string(expected));
            }
            building.data[beat - 1] = top->rec_word & kMask36;
            if (building.status != VALID && top->rec_word != 0) {
                ++stream_errors;
                note("nonzero data in a record that is not VALID");
            }
        }
        if (paced)
            tokens -= beat == 0 ? header_bytes : word_bytes;
        if (++beat == kWords + 1) {
            received.push_back(building);
            if (on_record)
                on_record(building);
            beat = 0;
            header_seen = false;
            if (++record_index == active.count)
                reading = false;
        }
    }

    template <class V>
    void after_edge(V* top, std::mt19937_64& rng)
    {
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        if (top->rst_eth) {
            top->tc_valid = 0;
            top->tr_valid = 0;
            top->rec_ready = 0;
            return;
        }
        if (!command_out && !command_wait && !commands.empty()) {
            command_current = commands.front().first;
            depth_current = commands.front().second;
            commands.pop_front();
            command_out = true;
        }
        top->tc_valid = command_out;
        top->tc_command = command_current;
        top->tc_depth = depth_current;
        if (!request_out && !reading && !requests.empty()) {
            active = requests.front();
            requests.pop_front();
            request_out = true;
        }
        top->tr_valid = request_out;
        top->tr_first = active.first;
        top->tr_count = active.count;
        if (paced) {
            tokens = std::min(tokens + 1.0, 16.0);
            top->rec_ready = tokens >= (beat == 0 ? header_bytes : word_bytes);
        } else {
            top->rec_ready = unit(rng) < ready_rate;
        }
    }
};


// Status rules of a returned record, judged from the writer's own history
struct StatusJudge {
    long valid = 0, overwritten = 0, not_written = 0;
    long overwritten_after_read = 0;
    long not_written_in_progress = 0;
    long wrong_status = 0, wrong_data = 0;
    std::vector<std::string> notes;
    std::vector<std::pair<double, uint32_t>> reads; // (time, address) of client port 1

    void note(const std::string& s)
    {
        if (notes.size() < 12)
            notes.push_back(s);
    }

    static bool complete_at(const RingChecker::Written* w, double t)
    {
        return w && w->done && w->complete <= t;
    }
    static bool started_at(const RingChecker::Written* w, double t)
    {
        return w && w->start <= t;
    }

    void judge(const Engine::Received& r, const RingChecker& ring, double last_sram_reset)
    {
        switch (r.status) {
            case VALID: ++valid; break;
            case OVERWRITTEN: ++overwritten; break;
            default: ++not_written; break;
        }

        // Across an sram reset the records read before it belong to the old numbering, and
        // the rest come back NOT_WRITTEN, so only the data of a VALID record is judged
        if (last_sram_reset >= r.requested - 1e4) {
            if (r.status == VALID &&
                (r.number >= ring.previous.size() || ring.previous[r.number].data != r.data)) {
                ++wrong_data;
                note("VALID record " + std::to_string(r.number) + " across an sram reset");
            }
            return;
        }

        const auto* w = ring.find(r.number);
        const auto* later = ring.find(r.number + kRing);
        bool allowed;
        int required;
        if (!w) {
            allowed = r.status == NOT_WRITTEN;
            required = NOT_WRITTEN;
        } else {
            if (r.status == VALID)
                allowed = complete_at(w, r.header) && !started_at(later, r.requested);
            else if (r.status == OVERWRITTEN)
                allowed = started_at(later, r.header);
            else
                allowed = !complete_at(w, r.requested);
            if (started_at(later, r.requested))
                required = OVERWRITTEN;
            else if (!complete_at(w, r.header))
                required = NOT_WRITTEN;
            else if (complete_at(w, r.requested) && !started_at(later, r.header))
                required = VALID;
            else
                required = -1;
        }
        if (!allowed || (required >= 0 && required != r.status)) {
            ++wrong_status;
            note("record " + std::to_string(r.number) + " " + status_name(r.status) + " at " +
                 std::to_string(r.header * 1e-6) + " us, expected " +
                 (required >= 0 ? status_name(required) : "another status"));
        }
        if (r.status == VALID && w && w->data != r.data) {
            ++wrong_data;
            note("VALID record " + std::to_string(r.number) + " differs from the ring");
        }
        if (r.status == OVERWRITTEN && count_reads(r.number, r.requested, r.header) == kWords)
            ++overwritten_after_read;
        if (r.status == NOT_WRITTEN && w && w->start <= r.requested)
            ++not_written_in_progress;
    }

    int count_reads(uint32_t number, double from, double to) const
    {
        int n = 0;
        const uint32_t slot = 0x40000u | ((number % kRing) << 5);
        for (auto it = reads.rbegin(); it != reads.rend() && it->first >= from; ++it)
            if (it->first <= to && (it->second & ~31u) == slot)
                ++n;
        return n;
    }
};

// Clocks, resets and the edge loop around the design
template <class V, class Memory>
class Bench {
public:
    V* top;
    Memory memory;
    std::mt19937_64 rng;
    double now = 0;
    LoopInputs inputs;
    LoopStimulus stimulus;
    CaptureModel model;
    RingChecker ring;
    Engine engine;
    StatusJudge judge;
    double last_sram_reset = -1e12;
    std::array<double, DOMAINS> period{1e6 / 47.46, 1e4, 8e3, 1e6 / 94.92};
    std::array<double, DOMAINS> edge{};
    std::array<bool, DOMAINS> level{};
    std::array<double, DOMAINS> release_at{};
    std::multimap<double, std::function<void()>> actions;
    uint8_t arc_event_next = 0;
    long loop_edges = 0, sram_edges = 0, eth_edges = 0;
    long valid_in_reset = 0;
    long arm_errors = 0;
    double report_every = 1e9;
    double next_report = 1e9;
    std::string name = "trace";
    std::function<void()> on_sram_edge;

    Bench(V* design, uint64_t seed) : top(design), rng(seed)
    {
        std::uniform_real_distribution<double> unit(0.0, 1.0);
        for (int d = 0; d < DOMAINS; ++d) {
            edge[d] = period[d] * (0.1 + 0.4 * unit(rng));
            level[d] = false;
            release_at[d] = 50e3;
        }
        stimulus.init(rng);
        inputs.reset_values();
        engine.on_record = [this](const Engine::Received& r) { judge.judge(r, ring, last_sram_reset); };
        // Raise the resets from low, as the reset synchronizers do, so the flops see the edge
        top->clk_loop = top->clk_sram = top->clk_eth = top->clk_dp = 0;
        top->rst_loop = top->rst_sram = top->rst_eth = top->rst_dp = 0;
        apply_inputs();
        top->eval();
        top->rst_loop = top->rst_sram = top->rst_eth = top->rst_dp = 1;
        top->eval();
    }

    void apply_inputs()
    {
        for (int w = 0; w < 7; ++w) {
            top->meas_word_0[w] = inputs.meas[0][w];
            top->meas_word_1[w] = inputs.meas[1][w];
            top->meas_word_2[w] = inputs.meas[2][w];
            top->meas_word_3[w] = inputs.meas[3][w];
        }
        top->ctl_word_0 = inputs.ctl[0];
        top->ctl_word_1 = inputs.ctl[1];
        top->ctl_word_2 = inputs.ctl[2];
        top->ctl_word_3 = inputs.ctl[3];
        top->freq_out_0 = inputs.freq[0];
        top->freq_out_1 = inputs.freq[1];
        top->freq_out_2 = inputs.freq[2];
        top->freq_out_3 = inputs.freq[3];
        top->meas_new = inputs.meas_new;
        top->ctl_strobe = inputs.ctl_strobe;
        top->blank_loop = inputs.blank;
        top->fault_loop = inputs.fault;
        top->pulse_on_loop = inputs.pulse_on;
    }

    // Assert a domain reset now, asynchronously, and release it at a clock edge after length
    void reset(int domain, double length)
    {
        switch (domain) {
            case LOOP:
                top->rst_loop = 1;
                model.reset();
                inputs.reset_values();
                apply_inputs();
                ring.discontinuities.push_back(now);
                break;
            case SRAM:
                top->rst_sram = 1;
                ring.sram_reset(now);
                last_sram_reset = now;
                break;
            case ETH:
                top->rst_eth = 1;
                break;
            default:
                top->rst_dp = 1;
                break;
        }
        release_at[domain] = now + length;
        top->eval();
    }

    void at(double time, std::function<void()> action) { actions.emplace(time, std::move(action)); }

    void step()
    {
        int d = 0;
        for (int i = 1; i < DOMAINS; ++i)
            if (edge[i] < edge[d])
                d = i;
        const double t = edge[d];
        while (!actions.empty() && actions.begin()->first <= t) {
            now = actions.begin()->first;
            auto action = actions.begin()->second;
            actions.erase(actions.begin());
            action();
        }
        now = t;
        if (now >= next_report) {
            next_report += report_every;
            std::printf("  %s %7.2f ms: %u records written, %zu read (%ld VALID, %ld OVERWRITTEN, "
                        "%ld NOT_WRITTEN)\n", name.c_str(), now * 1e-9, ring.next,
                        engine.received.size(), judge.valid, judge.overwritten, judge.not_written);
            std::fflush(stdout);
        }
        edge[d] += period[d] / 2;
        level[d] = !level[d];
        if (!level[d]) {
            set_clock(d, 0);
            top->eval();
            return;
        }
        before_edge(d);
        set_clock(d, 1);
        top->eval();
        after_edge(d);
        top->eval();
    }

    void set_clock(int d, int v)
    {
        switch (d) {
            case LOOP: top->clk_loop = v; break;
            case SRAM: top->clk_sram = v; break;
            case ETH: top->clk_eth = v; break;
            default: top->clk_dp = v; break;
        }
    }

    void before_edge(int d)
    {
        switch (d) {
            case LOOP:
                ++loop_edges;
                if (!top->rst_loop)
                    model.step(inputs, now);
                break;
            case SRAM: {
                ++sram_edges;
                bool take_0 = false, take_1 = false;
                memory.before_edge(top, rng, take_0, take_1);
                if (on_sram_edge)
                    on_sram_edge();
                if (top->rst_sram && (top->c0_valid || top->c1_valid))
                    ++valid_in_reset;
                ring.on_port(top->c0_valid, take_0, top->c0_addr, top->c0_wdata, now, period[SRAM],
                             model);
                if (take_1)
                    judge.reads.push_back({now, top->c1_addr});
                break;
            }
            case ETH:
                ++eth_edges;
                if (top->rst_eth && (top->rec_valid || top->tc_ready || top->tr_ready))
                    ++valid_in_reset;
                engine.before_edge(top, now);
                break;
            default:
                break;
        }
    }

    void after_edge(int d)
    {
        const bool release = now >= release_at[d];
        switch (d) {
            case LOOP:
                if (release)
                    top->rst_loop = 0;
                if (!top->rst_loop) {
                    stimulus.advance(inputs, rng);
                    apply_inputs();
                }
                break;
            case SRAM:
                if (release)
                    top->rst_sram = 0;
                memory.after_edge(top);
                break;
            case ETH:
                if (release)
                    top->rst_eth = 0;
                engine.after_edge(top, rng);
                break;
            default:
                if (release)
                    top->rst_dp = 0;
                top->arc_event = top->rst_dp ? 0 : arc_event_next;
                arc_event_next = 0;
                break;
        }
    }

    void run_for(double ps)
    {
        const double end = now + ps;
        while (now < end)
            step();
    }

    template <class Predicate>
    bool run_until(Predicate done, double limit)
    {
        const double end = now + limit;
        while (now < end) {
            if (done())
                return true;
            step();
        }
        return done();
    }

    // Issue one command and wait for its answer
    bool command(int which, int depth, Engine::Answer& answer, double limit = 50e6)
    {
        const size_t before = engine.answers.size();
        engine.commands.push_back({which, depth});
        if (!run_until([&] { return engine.answers.size() > before; }, limit))
            return false;
        answer = engine.answers.back();
        if (which == ARM) {
            ring.discontinuities.push_back(answer.accepted);
            arm_errors += answer.state != ARMED || answer.trigger != 0 || answer.stop != 0;
        }
        return true;
    }

    // Read records and wait for the whole stream
    bool read(uint32_t first, int count, double limit = 2e9)
    {
        const size_t before = engine.received.size();
        engine.requests.push_back({first, count});
        return run_until([&] { return engine.received.size() >= before + count; }, limit);
    }

    void settle() { run_until([&] { return engine.idle(); }, 5e9); }
};

}  // namespace trace
