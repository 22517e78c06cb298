// Register and trace engine testbench
#include <algorithm>
#include <cinttypes>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <ctime>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vengine_tb.h"
#include "reference.h"
#include "rgmii_host.h"
#include "standins.h"
#include "verilated.h"

using namespace rfgtb;
using namespace enginetb;

namespace {

constexpr int kDomains = 4;  // osc, dp, loop, drv
const char* const kDomainNames[kDomains] = {"osc", "dp", "loop", "drv"};

// OSCG frequency of the next bench, and the register time-out in its cycles
double oscillator_mhz = 62.0;
constexpr int kTimeoutCycles = 1024;

enum { kEthRx, kEth, kOsc, kDp, kLoop, kDrv, kClocks };

struct Clock {
  double half_ps = 4000.0;
  double next_ps = 0.0;
  bool level = false;
  bool running = true;
  int64_t stopped_ps = 0;
  int64_t started_ps = 0;
};

std::string format(const char* f, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* f, ...) {
  char text[1024];
  va_list args;
  va_start(args, f);
  std::vsnprintf(text, sizeof text, f, args);
  va_end(args);
  return text;
}

struct Tally {
  int passed = 0;
  int failed = 0;
  std::string prefix;
  void check(bool ok, const std::string& text) {
    std::printf("%s %s%s (%.1f s)\n", ok ? "PASS" : "FAIL", prefix.c_str(), text.c_str(),
                static_cast<double>(std::clock()) / CLOCKS_PER_SEC);
    std::fflush(stdout);
    ok ? ++passed : ++failed;
  }
};

// handshakes seen before a clk_eth edge
struct Pre {
  bool rx = false, rx_last = false, tx = false, tx_last = false;
  uint8_t rx_byte = 0, tx_byte = 0;
  bool cs = false, cs_activate = false;
  int cs_output = 0, cs_index = 0;
  uint32_t cs_value = 0;
  bool tc = false, tr = false, rec = false;
  int tc_command = 0, tr_count = 0;
  uint32_t tc_depth = 0, tr_first = 0;
  bool outputs_idle = true;
  bool in_reset = false;
};

class Bench {
 public:
  explicit Bench(uint32_t seed, double frequency_mhz = oscillator_mhz)
      : osc_mhz(frequency_mhz), mac_(seed * 7 + 1), cal_(seed * 7 + 2), trace_(seed * 7 + 3),
        link_up_(seed * 7 + 4), link_down_(seed * 7 + 5) {
    top_ = new Vengine_tb;
    const double mhz[kClocks] = {125.0 * (1 + 80e-6), 125.0, osc_mhz, 94.92, 47.46, 81.36};
    const double phase[kClocks] = {1700.0, 300.0, 2900.0, 1100.0, 4100.0, 700.0};
    for (int c = 0; c < kClocks; ++c) {
      clocks_[c].half_ps = 1e6 / (2.0 * mhz[c]);
      clocks_[c].next_ps = phase[c];
    }
    top_->arst_eth = 1;
    top_->arst_eth_rx = 1;
    top_->arst_osc = 1;
    top_->host_reset = 0;
    top_->dom_clk_ok = 0xF;
    top_->eval();
    run_us(0.2);
    top_->arst_osc = 0;
    top_->arst_eth = 0;
    top_->arst_eth_rx = 0;
    run_us(1.0);
  }
  ~Bench() {
    top_->final();
    delete top_;
  }
  Bench(const Bench&) = delete;
  Bench& operator=(const Bench&) = delete;

  int64_t now_ps() const { return now_ps_; }

  // ---- clocks and resets
  Clock& domain_clock(int d) { return clocks_[kOsc + d]; }
  void stop(int d) {
    Clock& c = domain_clock(d);
    if (!c.running) return;
    c.running = false;
    c.stopped_ps = now_ps_;
  }
  void start(int d) {
    Clock& c = domain_clock(d);
    if (c.running) return;
    c.running = true;
    c.started_ps = now_ps_;
    c.next_ps = now_ps_ + c.half_ps;
  }
  void host_reset(int d, bool on) {
    const unsigned bit = 1u << (d - 1);
    top_->host_reset = on ? (top_->host_reset | bit) : (top_->host_reset & ~bit);
  }
  void eth_reset(bool on) { top_->arst_eth = on; }
  void eth_rx_reset(bool on) {
    top_->arst_eth_rx = on;
#ifndef WITH_MAC
    if (on) mac_.lose_receiving(now_ps_);
#endif
  }
  void osc_reset(bool on) { top_->arst_osc = on; }
  bool eth_in_reset() const { return top_->eth_in_reset; }
  bool domain_in_reset(int d) const { return (top_->domain_rst >> d) & 1u; }
  bool req_seen(int d) const { return (top_->port_req_seen >> d) & 1u; }
  bool ack(int d) const { return (top_->port_ack >> d) & 1u; }
  uint32_t executed() const { return top_->executed; }
  // MAC counters as the engine sees them: accepted, FCS errors, runts, oversize, receive errors,
  // dropped, filtered, sent, transmit drops
  uint32_t stat(int n) const { return top_->mac_stats[n]; }
  uint64_t mac_address() const { return top_->mac_address; }

  double flag_after_stop_us = 0.3;
  double clear_after_start_us = 0.5;

  const double osc_mhz;

  // register time-outs, each from the osc cycle that took the request to xing_timeout
  struct Timeout {
    int domain;
    long cycles;
    double ns;
  };
  std::vector<Timeout> timeouts;

  // ---- time
  void step() {
    double t = 1e300;
    for (const Clock& c : clocks_)
      if (c.running) t = std::min(t, c.next_ps);
    now_ps_ = static_cast<int64_t>(std::llround(t));

    bool toggles[kClocks] = {};
    for (int c = 0; c < kClocks; ++c)
      toggles[c] = clocks_[c].running && std::llround(clocks_[c].next_ps) == now_ps_;
    const bool eth_rise = toggles[kEth] && !clocks_[kEth].level;
    Pre pre;
    if (eth_rise) sample(pre);
    const bool osc_rise = toggles[kOsc] && !clocks_[kOsc].level;
    const bool take = osc_rise && top_->xing_take;

    bool rose[kClocks] = {};
    for (int c = 0; c < kClocks; ++c) {
      if (!toggles[c]) continue;
      clocks_[c].level = !clocks_[c].level;
      clocks_[c].next_ps += clocks_[c].half_ps;
      rose[c] = clocks_[c].level;
    }
    top_->clk_eth_rx = clocks_[kEthRx].level;
    top_->clk_eth = clocks_[kEth].level;
    top_->clk_osc = clocks_[kOsc].level;
    top_->clk_dp = clocks_[kDp].level;
    top_->clk_loop = clocks_[kLoop].level;
    top_->clk_drv = clocks_[kDrv].level;

    // clock monitor stand-in
    unsigned ok = 0;
    for (int d = 0; d < kDomains; ++d) {
      const Clock& c = domain_clock(d);
      const bool flagged = c.running ? (c.started_ps > 0 && now_ps_ - c.started_ps < clear_after_start_us * 1e6)
                                     : (now_ps_ - c.stopped_ps >= flag_after_stop_us * 1e6);
      if (!flagged) ok |= 1u << d;
    }
    top_->dom_clk_ok = ok;
    top_->eval();

    if (eth_rise) eth_edge(pre);

    // time the osc side from the take to the time-out
    if (osc_rise) ++osc_edges_;
    if (take) {
      take_edge_ = osc_edges_;
      take_ps_ = now_ps_;
    }
    const unsigned timed_out = top_->xing_timeout;
    for (int d = 0; d < kDomains; ++d)
      if (((timed_out & ~timed_out_) >> d) & 1u)
        timeouts.push_back({d, osc_edges_ - take_edge_, (now_ps_ - take_ps_) * 1e-3});
    timed_out_ = timed_out;
#ifdef WITH_MAC
    if (rose[kEthRx]) {
      uint8_t data;
      bool valid;
      source_.next_byte(data, valid);
      top_->rx_data = data;
      top_->rx_dv = valid;
      top_->rx_er = 0;
    }
#endif

    // watch the domain buses and resets
    for (int d = 0; d < kDomains; ++d) {
      if (domain_in_reset(d)) {
        for (uint32_t& value : shadow[d]) value = 0;
        reference.forget_domain(d);
        last_reset_ps[d] = now_ps_;
      }
      if (!rose[kOsc + d] || !((top_->bus_req >> d) & 1u)) continue;
      ++strobes[d];
      if (domain_in_reset(d)) ++strobes_in_reset;
      if ((top_->bus_we >> d) & 1u) {
        last_write_ps[d] = now_ps_;
        ++write_strobes[d];
        ++written_values[top_->bus_wdata[d]];
      }
    }
  }

  void run_us(double us) {
    const int64_t end = now_ps_ + static_cast<int64_t>(us * 1e6);
    while (now_ps_ < end) step();
  }

  bool run_until(const std::function<bool()>& done, double limit_us) {
    const int64_t end = now_ps_ + static_cast<int64_t>(limit_us * 1e6);
    while (now_ps_ < end) {
      if (done()) return true;
      step();
    }
    return done();
  }

  // ---- frames from and to the host side
  void send(const Request& request) { send_wire(build_request(request)); }
  void send_wire(const std::vector<uint8_t>& wire) {
    if (link_mode) link_up_.send(wire, now_ps_);
    else to_mac(wire);
  }
  void to_mac(const std::vector<uint8_t>& wire) {
#ifdef WITH_MAC
    source_.queue(wire);
#else
    mac_.arrive(wire, now_ps_);
#endif
  }

  bool receive(Response& response, double limit_us = 100.0) {
    if (!run_until([&]() { return !received_.empty(); }, limit_us)) return false;
    const std::vector<uint8_t> wire = received_.front();
    received_.pop_front();
    return parse_response(wire, response);
  }

  bool quiet(double us) {
    run_us(us);
    return received_.empty();
  }

  Response transact(const Request& request) {
    send(request);
    Response response;
    if (!receive(response)) response.status = 0xFF;
    return response;
  }

  void drop_received() { received_.clear(); }

  // ---- scoreboard against the reference model
  bool scoreboard = false;
  bool counters_known = false;
  Reference reference;
  long compared = 0, mismatches = 0, unexpected = 0;
  std::string first_mismatch;

  bool scoreboard_drained() const { return taken_.empty() || all_ignored(); }

  // ---- stand-ins, link and monitors
  MacStandIn mac_;
  CalStandIn cal_;
  TraceStandIn trace_;
  Link link_up_, link_down_;
  bool link_mode = false;
  std::deque<std::vector<uint8_t>> link_frames;  // frames from the generator after the link

  uint32_t shadow[kDomains][16] = {};
  long strobes[5] = {};
  long write_strobes[5] = {};
  long strobes_in_reset = 0;
  std::map<uint32_t, int> written_values;  // register writes seen on the domain buses, by value
  long busy_in_reset = 0;  // engine outputs not idle during its own reset
  long first_take_after_reset = 0;
  int64_t last_reset_ps[kDomains] = {};
  int64_t last_write_ps[kDomains] = {};

 private:
  struct Taken {
    std::vector<uint8_t> frame;
    int64_t ps;
  };

  bool all_ignored() const {
    for (const Taken& t : taken_)
      if (t.frame.size() >= 16 && ((t.frame[12] << 8 | t.frame[13]) == kEtherType) && !(t.frame[15] & 0x80))
        return false;
    return true;
  }

  void sample(Pre& p) {
    p.rx = top_->mon_rx_valid && top_->mon_rx_ready;
    p.rx_byte = top_->mon_rx_byte;
    p.rx_last = top_->mon_rx_last;
    p.tx = top_->mon_tx_valid && top_->mon_tx_ready;
    p.tx_byte = top_->mon_tx_byte;
    p.tx_last = top_->mon_tx_last;
    p.cs = top_->cs_valid && top_->cs_ready;
    p.cs_activate = top_->cs_activate;
    p.cs_output = top_->cs_output;
    p.cs_index = top_->cs_index;
    p.cs_value = top_->cs_value;
    p.tc = top_->tc_valid && top_->tc_ready;
    p.tc_command = top_->tc_command;
    p.tc_depth = top_->tc_depth;
    p.tr = top_->tr_valid && top_->tr_ready;
    p.tr_first = top_->tr_first;
    p.tr_count = top_->tr_count;
    p.rec = top_->rec_valid && top_->rec_ready;
    p.in_reset = top_->eth_in_reset;
    p.outputs_idle = !top_->mon_rx_ready && !top_->mon_tx_valid && !top_->cs_valid && !top_->tc_valid &&
                     !top_->tr_valid && !top_->rec_ready && !((top_->bus_req >> 4) & 1u);
  }

  void eth_edge(const Pre& p) {
    const bool in_reset = top_->eth_in_reset;

    // the engine's side of the MAC
    if (p.rx && rx_frame_.empty() && cycles_out_of_reset_ == 0) ++first_take_after_reset;
    cycles_out_of_reset_ = in_reset ? -1 : cycles_out_of_reset_ + 1;
    if (p.rx) {
      rx_frame_.push_back(p.rx_byte);
      if (p.rx_last) {
        taken_.push_back({rx_frame_, now_ps_});
        rx_frame_.clear();
      }
    }
    if (p.tx) {
      tx_frame_.push_back(p.tx_byte);
      if (p.tx_last) {
        on_response(tx_frame_);
        tx_frame_.clear();
      }
    }
    if (p.in_reset && !p.outputs_idle) ++busy_in_reset;
    if (in_reset) {
      rx_frame_.clear();
      tx_frame_.clear();
      taken_.clear();
      pending_ = Expected{};
      if (scoreboard) reference.eth_reset();
    }
    if ((top_->bus_req >> 4) & 1u) {
      ++strobes[4];
      if ((top_->bus_we >> 4) & 1u) {
        ++write_strobes[4];
        ++written_values[top_->bus_wdata[4]];
      }
    }

#ifdef WITH_MAC
    // the MAC's transmit pins
    sink_.gmii(top_->tx_data, top_->tx_en, top_->tx_er);
    while (sink_.pending()) mac_out_.push_back({now_ps_, sink_.pop()});
#else
    // MAC stand-in
    mac_.address = top_->mac_address;
    mac_.edge(now_ps_, in_reset, p.rx, p.tx, p.tx_byte, p.tx_last, mac_out_);
    top_->rx_valid = mac_.rx_valid;
    top_->rx_byte = mac_.rx_byte;
    top_->rx_last = mac_.rx_last;
    top_->tx_ready = mac_.tx_ready;
    const uint32_t counters[9] = {mac_.accepted, mac_.fcs_errors, mac_.runts, mac_.oversize, mac_.rx_errors,
                                  mac_.dropped, mac_.other_destination, mac_.sent, 0};
    for (int n = 0; n < 9; ++n) top_->mac_counters[n] = counters[n];
#endif

    // calibration store and trace
    cal_.edge(now_ps_, in_reset, p.cs, p.cs_activate, p.cs_output, p.cs_index, p.cs_value);
    top_->cs_ready = cal_.ready;
    top_->cs_busy = cal_.busy_bits;
    top_->cs_status = cal_.status;
    trace_.edge(now_ps_, in_reset, p.tc, p.tc_command, p.tc_depth, p.tr, p.tr_first, p.tr_count, p.rec);
    top_->tc_ready = trace_.tc_ready;
    top_->tc_done = trace_.tc_done;
    top_->tc_state = static_cast<uint8_t>(trace_.state);
    top_->tc_next = trace_.next;
    top_->tc_trigger = trace_.trigger;
    top_->tc_stop = trace_.stop;
    top_->tr_ready = trace_.tr_ready;
    top_->rec_valid = trace_.rec_valid;
    top_->rec_header = trace_.rec_header;
    top_->rec_number = trace_.rec_number;
    top_->rec_status = static_cast<uint8_t>(trace_.rec_status);
    top_->rec_word = trace_.rec_word;

    // frames on their way between the host and the MAC
    while (!mac_out_.empty() && mac_out_.front().first <= now_ps_) {
      if (link_mode) link_down_.send(mac_out_.front().second, now_ps_);
      else received_.push_back(mac_out_.front().second);
      mac_out_.erase(mac_out_.begin());
    }
    if (link_mode) {
      std::vector<uint8_t> wire;
      while (link_up_.receive(now_ps_, wire)) to_mac(wire);
      while (link_down_.receive(now_ps_, wire)) link_frames.push_back(wire);
    }
  }

  static std::vector<uint8_t> padded(std::vector<uint8_t> f) {
    if (f.size() < 60) f.resize(60, 0);
    return f;
  }

  void on_response(const std::vector<uint8_t>& frame) {
    if (!scoreboard) return;
    if (pending_.frames.empty()) {
      // the oldest request that the model answers
      while (!taken_.empty()) {
        Context c;
        c.cal = &cal_;
        c.trace = &trace_;
        c.taken_ps = taken_.front().ps;
        c.now_ps = now_ps_;
        c.actual = &frame;
        c.counters_known = counters_known;
        for (int n = 0; n < 9; ++n) c.mac_counters[n] = stat(n);
        c.cs_status = cal_.status;
        const std::vector<uint8_t> request = taken_.front().frame;
        taken_.pop_front();
        pending_ = reference.process(request, c);
        if (!pending_.ignore) break;
        pending_ = Expected{};
      }
      if (pending_.frames.empty() && pending_.parts == 0) {
        ++unexpected;
        ++mismatches;
        if (first_mismatch.empty()) first_mismatch = "a response frame without a request";
        return;
      }
    }
    std::vector<uint8_t> expected;
    std::vector<bool> care;
    if (pending_.parts > 0) {
      if (trace_.readouts.empty()) {
        reference.error = "readout frame without a readout at the trace port";
        pending_ = Expected{};
        return;
      }
      expected = padded(reference.readout_frame(pending_.request, trace_.readouts.front(), pending_.next_part));
      if (++pending_.next_part == pending_.parts) {
        trace_.readouts.pop_front();
        pending_.parts = 0;
      }
    } else {
      expected = padded(pending_.frames.front());
      care = pending_.care.front();
      pending_.frames.erase(pending_.frames.begin());
      pending_.care.erase(pending_.care.begin());
    }
    care.resize(expected.size(), true);
    const std::vector<uint8_t> actual = padded(frame);
    ++compared;
    bool same = actual.size() == expected.size();
    size_t at = 0;
    for (; same && at < actual.size(); ++at)
      if (care[at] && actual[at] != expected[at]) same = false;
    if (!same) {
      ++mismatches;
      if (first_mismatch.empty()) {
        first_mismatch = format("%s: %zu bytes against %zu expected", pending_.what.c_str(), actual.size(),
                                expected.size());
        if (at > 0 && at <= actual.size())
          first_mismatch += format(", byte %zu is 0x%02x, expected 0x%02x", at - 1, actual[at - 1],
                                   at - 1 < expected.size() ? expected[at - 1] : 0);
      }
    }
  }

  Vengine_tb* top_ = nullptr;
  Clock clocks_[kClocks];
  int64_t now_ps_ = 0;
  long osc_edges_ = 0, take_edge_ = 0;
  int64_t take_ps_ = 0;
  unsigned timed_out_ = 0;
  std::vector<uint8_t> rx_frame_, tx_frame_;
  int64_t cycles_out_of_reset_ = 1 << 30;
  std::deque<Taken> taken_;
  Expected pending_;
  std::vector<std::pair<int64_t, std::vector<uint8_t>>> mac_out_;
  std::deque<std::vector<uint8_t>> received_;
  FrameSource source_;
  FrameSink sink_;
};

// ---------------------------------------------------------------------------
// Requests
// ---------------------------------------------------------------------------

Request make(uint8_t opcode, uint16_t session, uint16_t sequence) {
  Request r;
  r.opcode = opcode;
  r.session = session;
  r.sequence = sequence;
  return r;
}

Request make_access(bool write, uint16_t session, uint16_t sequence, uint16_t address, uint32_t data = 0) {
  Request r = make(write ? kWrite : kRead, session, sequence);
  r.address = address;
  r.data = data;
  return r;
}

// A session and its sequence count for directed checks
struct Session {
  Bench& bench;
  uint16_t number;
  uint16_t sequence = 0;

  Session(Bench& b, uint16_t n, uint16_t nonce) : bench(b), number(n) {
    Request open = make(kOpen, n, nonce);
    const Response r = bench.transact(open);
    opened = r.status == kOk && r.session == n && r.sequence == nonce;
  }
  bool opened = false;

  Response run(Request request) {
    request.session = number;
    request.sequence = ++sequence;
    return bench.transact(request);
  }
  Response read(uint16_t address) { return run(make_access(false, 0, 0, address)); }
  Response write(uint16_t address, uint32_t data) { return run(make_access(true, 0, 0, address, data)); }
};

std::string scoreboard_text(const Bench& b) {
  return format("%ld responses compared with the reference model, %ld mismatches%s%s%s%s", b.compared,
                b.mismatches, b.first_mismatch.empty() ? "" : " (", b.first_mismatch.c_str(),
                b.first_mismatch.empty() ? "" : ")",
                b.reference.error.empty() ? "" : (", model: " + b.reference.error).c_str());
}

bool scoreboard_clean(const Bench& b) { return b.mismatches == 0 && b.reference.error.empty() && b.compared > 0; }

// ---------------------------------------------------------------------------
// Directed checks: sessions, window, cache, registers
// ---------------------------------------------------------------------------

void check_sessions(Tally& tally) {
  std::printf("engine: sessions, window and cache\n");
  Bench b(11);
  b.scoreboard = true;
  b.counters_known = true;

  // no session after reset
  Response r = b.transact(make_access(false, 1, 1, 0x2001));
  tally.check(r.status == kSessionError && r.field16(0) == 0,
              format("READ before any OPEN answered %s, current session %u", status_name(r.status), r.field16(0)));

  // only newer sessions, never 0
  r = b.transact(make(kOpen, 0, 0x1111));
  const bool zero_refused = r.status == kSessionError;
  r = b.transact(make(kOpen, 40000, 0x1112));
  const bool far_refused = r.status == kSessionError;
  r = b.transact(make(kOpen, 5, 0x1113));
  const bool opened = r.status == kOk && r.session == 5 && r.sequence == 0x1113 && r.field16(0) == 5 &&
                      r.body.size() >= 4 && r.body[2] == kWindow;
  tally.check(zero_refused && far_refused && opened,
              format("OPEN of session 0 and 40000 refused after reset, session 5 opened with window %u",
                     r.body.size() >= 3 ? r.body[2] : 0));
  r = b.transact(make(kOpen, 5, 0x1113));
  const bool again = r.status == kOk;
  r = b.transact(make(kOpen, 5, 0x2222));
  const bool other_nonce = r.status == kSessionError && r.field16(0) == 5;
  r = b.transact(make(kOpen, 4, 0x3333));
  tally.check(again && other_nonce && r.status == kSessionError,
              "OPEN repeated with its nonce answered OK, with another nonce or an older session E_SESSION");

  // execution in sequence order, refusals around the window
  Session s{b, 7, 0x7007};
  Response w1 = s.write(0x3001, 0x11111111);
  Response w2 = s.write(0x3001, 0x22222222);
  r = b.transact(make_access(false, 7, 5, 0x3001));
  const bool sequence_refused = r.status == kSequenceError && r.field16(0) == 2;
  r = b.transact(make_access(false, 7, 11, 0x3001));
  const bool far_ahead = r.status == kWindowError;
  tally.check(s.opened && w1.status == kOk && w2.status == kOk && sequence_refused && far_ahead,
              format("H = 2: sequence 5 answered E_SEQUENCE with H, sequence 11 %s", status_name(r.status)));

  // duplicates answered from the cache without executing
  const long writes = b.write_strobes[2];
  r = b.transact(make_access(true, 7, 1, 0x3001, 0x11111111));
  const bool cached_write = r.status == kOk && r.data() == 0x11111111 && b.write_strobes[2] == writes;
  Response r3 = s.read(0x3001);
  Response w4 = s.write(0x3001, 0x44444444);
  r = b.transact(make_access(false, 7, 3, 0x3001));
  tally.check(cached_write && r3.data() == 0x22222222 && w4.status == kOk && r.status == kOk &&
                  r.data() == 0x22222222,
              format("duplicate WRITE answered from the cache and not executed; duplicate READ gave 0x%08x, "
                     "the first answer",
                     r.data()));
  for (int k = 0; k < 6; ++k) s.read(0x2002);
  r = b.transact(make_access(false, 7, 2, 0x3001));
  const bool aged = r.status == kWindowError;
  r = b.transact(make_access(false, 7, static_cast<uint16_t>(s.sequence - 7), 0x3001));
  tally.check(aged && r.status == kOk, "a request 8 behind H answered E_WINDOW, 7 behind from the cache");

  // header faults are refused and not cached, so the same number can be used again
  Request bad = make_access(false, 7, static_cast<uint16_t>(s.sequence + 1), 0x2001);
  bad.version = 2;
  r = b.transact(bad);
  const bool version = r.status == kVersionError;
  bad = make(0x08, 7, static_cast<uint16_t>(s.sequence + 1));
  r = b.transact(bad);
  const bool opcode = r.status == kOpcodeError;
  bad = make(0x00, 7, static_cast<uint16_t>(s.sequence + 1));
  r = b.transact(bad);
  const bool opcode_zero = r.status == kOpcodeError;
  bad = make(kCalUpload, 7, static_cast<uint16_t>(s.sequence + 1));
  bad.count = 20;
  bad.values.assign(5, 1);
  r = b.transact(bad);
  const bool length = r.status == kLengthError;
  Response next = s.read(0x2001);
  tally.check(version && opcode && opcode_zero && length && next.status == kOk,
              "E_VERSION, E_OPCODE (0x08 and 0x00) and E_LENGTH not cached, the number executes afterwards");

  // frames that get no answer
  Request other = make_access(false, 7, static_cast<uint16_t>(s.sequence + 1), 0x2001);
  other.ether_type = 0x88B6;
  b.send(other);
  Request response_frame = make_access(false, 7, static_cast<uint16_t>(s.sequence + 1), 0x2001);
  response_frame.opcode = 0x82;
  b.send(response_frame);
  const bool silent = b.quiet(5.0);
  r = s.read(0x5003);
  tally.check(silent && r.status == kOk && r.data() == 2,
              format("other EtherType and a response opcode get no answer, ignored count %u", r.data()));

  // domains without a target
  int wrong = 0;
  for (int domain : {0, 6, 7, 15}) {
    r = s.read(static_cast<uint16_t>(domain << 12 | 0x003));
    if (r.status != kAddressError) ++wrong;
  }
  const long strobes = b.strobes[0] + b.strobes[1] + b.strobes[2] + b.strobes[3];
  r = s.write(0x6003, 9);
  tally.check(wrong == 0 && r.status == kAddressError && r.data() == 9 &&
                  strobes == b.strobes[0] + b.strobes[1] + b.strobes[2] + b.strobes[3],
              "domains 0, 6, 7 and 15 answer E_ADDRESS with no strobe");

  b.run_us(2.0);
  tally.check(scoreboard_clean(b), "sessions: " + scoreboard_text(b));
}

void check_registers(Tally& tally) {
  std::printf("engine: registers\n");
  Bench b(12);
  b.scoreboard = true;
  b.counters_known = true;
  Session s{b, 1, 0x0101};

  // every domain through the crossings
  int wrong = 0;
  for (int d = 1; d <= 4; ++d) {
    const uint16_t address = static_cast<uint16_t>(d << 12 | 0x00A);
    if (s.write(address, 0xA0000000u | static_cast<uint32_t>(d)).status != kOk) ++wrong;
    const Response r = s.read(address);
    if (r.status != kOk || r.data() != (0xA0000000u | static_cast<uint32_t>(d))) ++wrong;
    if (s.read(static_cast<uint16_t>(d << 12 | 0x120)).data() != 0) ++wrong;
  }
  tally.check(wrong == 0, format("writes and reads in osc, dp, loop and drv (%d wrong)", wrong));

  // engine status after two duplicates, one refusal and three ignored frames
  b.transact(make_access(false, 1, s.sequence, 0x4120));
  b.transact(make_access(false, 1, static_cast<uint16_t>(s.sequence - 1), 0x4120));
  b.transact(make_access(false, 1, static_cast<uint16_t>(s.sequence + 3), 0x4120));
  Request other = make_access(false, 1, s.sequence, 0x4120);
  other.ether_type = 0x0800;
  for (int n = 0; n < 3; ++n) b.send(other);
  b.run_us(5.0);
  uint32_t status_words[5];
  for (int n = 0; n < 5; ++n) status_words[n] = s.read(static_cast<uint16_t>(0x5000 + n)).data();
  tally.check(status_words[0] == 12 && status_words[1] == 2 && status_words[2] == 1 && status_words[3] == 3 &&
                  status_words[4] == (16u << 16 | 1u),
              format("engine status: %u executed before the reads, %u duplicates, %u refused, %u ignored, "
                     "H and session 0x%08x",
                     status_words[0], status_words[1], status_words[2], status_words[3], status_words[4]));
  const Response high = s.read(0x5008);
  const Response low = s.read(0x5009);
  tally.check(high.data() == 0x0200 && low.data() == 0x00000001,
              format("MAC_ADDRESS 0x%04x %08x after reset", high.data(), low.data()));

  // MAC counters and the activation status as the neighbours show them
  b.run_us(3.0);
  bool counters = true;
  uint32_t before[9];
  for (int n = 0; n < 9; ++n) before[n] = b.stat(n);
  for (int n = 0; n < 9; ++n) {
    // each read is one more frame accepted, and one more sent once it is answered
    const uint32_t want = before[n] + (n == 0 ? n + 1 : n == 7 ? n : 0);
    const Response r = s.read(static_cast<uint16_t>(0x5010 + n));
    if (r.data() != want) counters = false;
  }
  const Response status = s.read(0x5005);
  tally.check(counters && status.data() == b.cal_.status,
              format("MAC counters 0x5010 to 0x5018 (%u accepted, %u sent) and the activation status read as "
                     "their sources show them", b.stat(0), b.stat(7)));

  // a new MAC address takes effect with the low half, and the response already comes from it
  s.write(0x5008, 0x0200);
  Response changed = s.write(0x5009, 0x0000ABCD);
  const bool from_new = changed.status == kOk && changed.source == MacAddress{{0x02, 0, 0, 0, 0xAB, 0xCD}};
  Request old = make_access(false, 1, static_cast<uint16_t>(s.sequence + 1), 0x2001);
  b.send(old);
  const bool dropped = b.quiet(5.0);
  old.destination = {{0x02, 0, 0, 0, 0xAB, 0xCD}};
  Response answered = b.transact(old);
  ++s.sequence;
  Request back = make_access(true, 1, static_cast<uint16_t>(++s.sequence), 0x5009, 1);
  back.destination = kBroadcastMac;
  const Response restored = b.transact(back);
  tally.check(from_new && dropped && answered.status == kOk && restored.status == kOk &&
                  b.mac_address() == 0x020000000001ull,
              "MAC_ADDRESS changed with the low half, answered from the new address, restored by broadcast");

  // the flash unit on the local bus, and units without registers
  const long local = b.strobes[4];
  const Response lw = s.write(0x5103, 0x5A5A0001);
  const Response lr = s.read(0x5103);
  const Response none_w = s.write(0x5203, 7);
  const Response none_r = s.read(0x5203);
  tally.check(lw.status == kOk && lr.data() == 0x5A5A0001 && b.strobes[4] == local + 2 && none_w.status == kOk &&
                  none_r.status == kOk && none_r.data() == 0,
              "domain 5 unit 1 through the local bus, unit 2 reads 0 and ignores writes");

  // requests back to back, eight in flight: the engine's own time per request
  for (const uint16_t address : {uint16_t{0x5000}, uint16_t{0x3001}}) {
    const int count = 64;
    int answered = 0, in_flight = 0;
    const int64_t start = b.now_ps();
    uint16_t sequence = s.sequence;
    while (answered < count) {
      while (in_flight < 8 && sequence - s.sequence < count) {
        b.send(make_access(false, s.number, ++sequence, address));
        ++in_flight;
      }
      Response r;
      if (!b.receive(r) || r.status != kOk) break;
      ++answered;
      --in_flight;
    }
    s.sequence = sequence;
    const double us = (b.now_ps() - start) * 1e-6 / count;
    tally.check(answered == count, format("%d READs of 0x%04x with eight in flight: %.2f us per request", count,
                                          address, us));
  }

  b.run_us(2.0);
  tally.check(scoreboard_clean(b), "registers: " + scoreboard_text(b));
}

// ---------------------------------------------------------------------------
// Calibration and trace ports
// ---------------------------------------------------------------------------

void check_calibration(Tally& tally) {
  std::printf("engine: calibration tables\n");
  Bench b(13);
  b.scoreboard = true;
  b.counters_known = true;
  Session s{b, 1, 0x0202};
  std::mt19937 rng(5);

  auto upload = [&](int output, int first, int count, bool random_values = true) {
    Request r = make(kCalUpload, 0, 0);
    r.output = static_cast<uint8_t>(output);
    r.first_index = static_cast<uint16_t>(first);
    for (int k = 0; k < count; ++k)
      r.values.push_back(random_values ? static_cast<uint32_t>(rng()) : static_cast<uint32_t>(first + k));
    return s.run(r);
  };
  auto activate = [&](int output) {
    Request r = make(kCalActivate, 0, 0);
    r.output = static_cast<uint8_t>(output);
    return s.run(r);
  };

  // full tables in pieces of every size up to 256
  int wrong = 0;
  for (int output = 0; output < 4; ++output)
    for (int first = 0; first < 1536;) {
      const int count = std::min(1536 - first, 1 + static_cast<int>(rng() % 256));
      const Response r = upload(output, first, count);
      if (r.status != kOk || r.field16(2) != first || r.field16(4) != count) ++wrong;
      first += count;
    }
  bool same = true;
  for (int output = 0; output < 4; ++output)
    same = same && b.cal_.staging[output] == b.reference.staging[output];
  tally.check(wrong == 0 && same && b.cal_.errors == 0,
              format("four tables of 1536 values uploaded in %ld transfers, staging equal to the model",
                     b.cal_.uploads));

  // range refusals
  const Response r1 = upload(4, 0, 1);
  Request zero = make(kCalUpload, 0, 0);
  zero.count = 0;
  const Response r2 = s.run(zero);
  const Response r3 = upload(0, 0, 257);
  const Response r4 = upload(1, 1500, 37);
  const Response r5 = activate(4);
  tally.check(r1.status == kRangeError && r2.status == kRangeError && r3.status == kRangeError &&
                  r4.status == kRangeError && r5.status == kRangeError,
              "output 4, count 0, count 257, first + count 1537 and activation of output 4 answered E_RANGE");

  // busy from the activation until the swap
  b.cal_.busy_min_us = 40.0;
  b.cal_.busy_max_us = 40.0;
  const long before = b.cal_.uploads;
  const Response a = activate(2);
  const Response busy_upload = upload(2, 0, 4);
  const Response busy_again = activate(2);
  const Response other = upload(3, 0, 4);
  const long during = b.cal_.uploads - before;
  b.run_us(45.0);
  const Response after = upload(2, 0, 4);
  tally.check(a.status == kOk && busy_upload.status == kBusyError && busy_again.status == kBusyError &&
                  other.status == kOk && during == 4 && after.status == kOk,
              format("output 2 busy after its activation: upload and activation E_BUSY, output 3 uploads, "
                     "output 2 uploads after the swap (%ld values during)",
                     during));

  // a duplicate upload is answered from the cache without a second transfer
  const long transfers = b.cal_.uploads;
  Request dup = make(kCalUpload, 1, s.sequence);
  dup.output = 2;
  dup.values = {1, 2, 3, 4};
  const Response cached = b.transact(dup);
  tally.check(cached.status == kOk && b.cal_.uploads == transfers,
              "duplicate upload answered from the cache with no transfer");

  b.run_us(2.0);
  tally.check(scoreboard_clean(b) && b.cal_.errors == 0, "calibration: " + scoreboard_text(b));
}

bool records_match(const std::vector<TraceRecord>& records, uint32_t first, std::string& why) {
  for (size_t k = 0; k < records.size(); ++k) {
    const TraceRecord& r = records[k];
    if (r.number != first + k) {
      why = format("record %zu numbered %u", k, r.number);
      return false;
    }
    for (int w = 0; w < kRecordWords; ++w) {
      const uint64_t want = r.status == kValid ? TraceStandIn::word(r.number, w) : 0;
      if (r.words[w] != want) {
        why = format("record %u word %d is 0x%09" PRIx64 ", expected 0x%09" PRIx64, r.number, w, r.words[w], want);
        return false;
      }
    }
  }
  return true;
}

// All frames of one readout, in order
bool readout(Bench& b, Session& s, uint32_t first, int count, std::vector<TraceRecord>& records, std::string& why,
             bool resend = false) {
  Request r = make(kTraceRead, 0, 0);
  r.record = first;
  r.records = static_cast<uint16_t>(count);
  if (resend) {
    r.session = s.number;
    r.sequence = s.sequence;
    b.send(r);
  } else {
    r.session = s.number;
    r.sequence = ++s.sequence;
    b.send(r);
  }
  records.clear();
  const int frames = (count + 7) / 8;
  for (int part = 0; part < frames; ++part) {
    Response response;
    if (!b.receive(response)) {
      why = format("no frame %d of %d", part, frames);
      return false;
    }
    uint32_t frame_first = 0;
    std::vector<TraceRecord> these;
    if (response.status != kOk || response.part != part || !response.trace_records(frame_first, these) ||
        frame_first != first + 8u * static_cast<uint32_t>(part) ||
        static_cast<int>(these.size()) != std::min(8, count - 8 * part)) {
      why = format("frame %d: %s, part %u, %zu records", part, status_name(response.status), response.part,
                   these.size());
      return false;
    }
    records.insert(records.end(), these.begin(), these.end());
  }
  return true;
}

void check_trace(Tally& tally) {
  std::printf("engine: trace control and readout\n");
  Bench b(14);
  b.scoreboard = true;
  b.counters_known = true;
  Session s{b, 1, 0x0303};
  std::string why;

  // control commands and their answers
  Request arm = make(kTraceControl, 0, 0);
  arm.command = 1;
  arm.depth = 300;
  const Response armed = s.run(arm);
  b.trace_.write_until(9000);
  Request status = make(kTraceControl, 0, 0);
  const Response st = s.run(status);
  tally.check(armed.status == kOk && armed.body[0] == 1 && st.body[0] == 1 && st.field32(4) == 9000,
              format("ARM and STATUS: state %u, next %u", st.body.size() ? st.body[0] : 0, st.field32(4)));
  Request trigger = make(kTraceControl, 0, 0);
  trigger.command = 2;
  const Response tr = s.run(trigger);
  tally.check(tr.status == kOk && tr.body[0] == 2 && tr.field32(8) == 9000 && tr.field32(12) == 9000 + 8192 - 300,
              format("TRIGGER: state %u, trigger %u, stop %u", tr.body[0], tr.field32(8), tr.field32(12)));
  Request bad = make(kTraceControl, 0, 0);
  bad.command = 4;
  const Response bad_command = s.run(bad);
  bad.command = 1;
  bad.depth = 8192;
  const Response bad_depth = s.run(bad);
  tally.check(bad_command.status == kRangeError && bad_depth.status == kRangeError,
              "command 4 and ARM with depth 8192 answered E_RANGE");

  // readouts of every length from 1 to 64
  bool good = true;
  int frames = 0;
  for (int count = 1; count <= 64 && good; ++count) {
    std::vector<TraceRecord> records;
    good = readout(b, s, 1000 + 70 * count, count, records, why) &&
           records_match(records, 1000 + 70 * count, why);
    frames += (count + 7) / 8;
  }
  tally.check(good, format("readouts of 1 to 64 records in %d frames, records and data as written%s%s", frames,
                           good ? "" : ": ", why.c_str()));

  // statuses reach the frame, data zero unless VALID
  b.trace_.write_until(9000 + 8192 - 300);
  std::vector<TraceRecord> records;
  good = readout(b, s, 9000 + 8192 - 300 - 2, 4, records, why) && records_match(records, 9000 + 8192 - 302, why);
  const bool statuses = good && records[0].status == kValid && records[1].status == kValid &&
                        records[2].status == kNotWritten && records[3].status == kNotWritten;
  good = readout(b, s, 100, 2, records, why) && records_match(records, 100, why);
  tally.check(statuses && good && records[0].status == kOverwritten,
              "VALID, NOT_WRITTEN and OVERWRITTEN records, data zero unless VALID");

  // range refusals
  Request range = make(kTraceRead, 0, 0);
  range.record = 5;
  range.records = 0;
  const Response zero = s.run(range);
  range.records = 65;
  const Response many = s.run(range);
  tally.check(zero.status == kRangeError && many.status == kRangeError && zero.field32(0) == 5 && zero.body[4] == 0,
              "readouts of 0 and 65 records answered E_RANGE in one frame");

  // a duplicate readout is executed again
  const long before = b.trace_.requests;
  good = readout(b, s, 2000, 12, records, why) && readout(b, s, 2000, 12, records, why, true) &&
         records_match(records, 2000, why);
  tally.check(good && b.trace_.requests == before + 2,
              "a duplicate TRACE_READ runs a second readout");

  // a stray data beat where a header is due is dropped
  b.trace_.stray_beat = true;
  good = readout(b, s, 3000, 3, records, why) && records_match(records, 3000, why);
  tally.check(good, "a data beat where a header is due is dropped and the frame stays aligned" +
                        (why.empty() ? "" : ": " + why));

  // back-to-back frames under a stalling MAC
  b.mac_.tx_stall = 0.6;
  b.trace_.beat_chance = 0.3;
  good = readout(b, s, 4000, 64, records, why) && records_match(records, 4000, why);
  tally.check(good, "64 records with the MAC and the reader stalling" + (why.empty() ? "" : ": " + why));

  b.run_us(2.0);
  b.trace_.stray_beat = false;
  tally.check(scoreboard_clean(b) && b.trace_.errors == 0, "trace: " + scoreboard_text(b));
}

// ---------------------------------------------------------------------------
// Random traffic over a faulty link, with host restarts
// ---------------------------------------------------------------------------

Request random_request(std::mt19937& rng) {
  Request r;
  const int pick = static_cast<int>(rng() % 100);
  if (pick < 50) {
    const int d = 1 + static_cast<int>(rng() % 4);
    uint16_t offset = static_cast<uint16_t>(rng() % 8 == 0 ? 0x100 + rng() % 0xE00 : rng() % 16);
    if (d == 1 && offset == 0x021) offset = 0x022;
    r = make_access(rng() % 2, 0, 0, static_cast<uint16_t>(d << 12 | offset), static_cast<uint32_t>(rng()));
  } else if (pick < 56) {
    static const uint16_t local[] = {0x5000, 0x5001, 0x5002, 0x5003, 0x5004, 0x5008, 0x5009, 0x5100, 0x5105, 0x5300};
    r = make_access(rng() % 3 == 0, 0, 0, local[rng() % 10], static_cast<uint32_t>(rng()));
    if (r.opcode == kWrite && (r.address == 0x5008 || r.address == 0x5009)) r.opcode = kRead;
  } else if (pick < 58) {
    r = make_access(rng() % 2, 0, 0, static_cast<uint16_t>((rng() % 2 ? 6 : 0) << 12 | (rng() % 16)));
  } else if (pick < 70) {
    r = make(kCalUpload, 0, 0);
    r.output = static_cast<uint8_t>(rng() % 17 == 0 ? 5 : rng() % 4);
    const int count = 1 + static_cast<int>(rng() % (rng() % 4 == 0 ? 256 : 16));
    r.first_index = static_cast<uint16_t>(rng() % (1537 - count));
    for (int k = 0; k < count; ++k) r.values.push_back(static_cast<uint32_t>(rng()));
  } else if (pick < 75) {
    r = make(kCalActivate, 0, 0);
    r.output = static_cast<uint8_t>(rng() % 4);
  } else if (pick < 82) {
    r = make(kTraceControl, 0, 0);
    r.command = static_cast<uint8_t>(rng() % 10 < 7 ? 0 : rng() % 4);
    r.depth = static_cast<uint16_t>(rng() % 8192);
  } else {
    r = make(kTraceRead, 0, 0);
    r.records = static_cast<uint16_t>(rng() % 30 == 0 ? 65 : 1 + rng() % (rng() % 3 == 0 ? 64 : 9));
    r.record = static_cast<uint32_t>(rng() % 20000);
  }
  return r;
}

void check_random(Tally& tally, uint32_t seed, int requests) {
  std::printf("engine: random traffic over a faulty link, seed %u\n", seed);
  Bench b(seed);
  b.scoreboard = true;
  b.link_mode = true;
  b.cal_.busy_min_us = 1.0;
  b.cal_.busy_max_us = 12.0;
  b.trace_.record_us = 2.0;
  for (Link* link : {&b.link_up_, &b.link_down_}) {
    link->faults.loss = 0.03;
    link->faults.duplicate = 0.03;
    link->faults.reorder = 0.05;
    link->faults.corrupt = 0.03;
  }
  std::mt19937 rng(seed);
  Host host(seed + 100);
  host.resend_us = 100.0;
  host.open(1);
  int submitted = 0, restarts = 0;
  std::vector<int> tickets;
  std::vector<std::vector<uint8_t>> frames;
  int64_t next_poll = 0;
  const int64_t limit = b.now_ps() + static_cast<int64_t>(requests) * 40000000ll;
  while (b.now_ps() < limit) {
    // keep a few requests queued, and restart the host now and then
    if (submitted < requests && host.outstanding() + host.queued() < 10) {
      // every write carries its own value, so the buses show each execution
      Request q = random_request(rng);
      if (q.opcode == kWrite) q.data = 0x5A000000u | static_cast<uint32_t>(submitted);
      tickets.push_back(host.submit(q));
      ++submitted;
      if (submitted % 400 == 0) {
        host.restart(static_cast<uint16_t>(rng() % 3 == 0 ? host.session() : rng() % 40));
        ++restarts;
      }
    }
    if (b.now_ps() >= next_poll) {
      frames.clear();
      host.poll(b.now_ps(), frames);
      for (const auto& f : frames) b.send_wire(f);
      while (!b.link_frames.empty()) {
        host.take(b.link_frames.front(), b.now_ps());
        b.link_frames.pop_front();
      }
      next_poll = b.now_ps() + 200000;
    }
    bool finished = submitted == requests && host.idle();
    if (finished) break;
    b.step();
  }
  b.run_us(30.0);

  // every request answered once, executed once, with the outcome its kind allows
  int answered = 0, abandoned = 0, wrong = 0;
  std::string why;
  for (int t : tickets) {
    const Host::Answer& a = host.answer(t);
    if (a.abandoned) {
      ++abandoned;
      continue;
    }
    if (!a.done) {
      ++wrong;
      if (why.empty()) why = format("request %d never answered", t);
      continue;
    }
    ++answered;
    const Request& q = host.request(t);
    if (q.opcode == kWrite && a.status == kOk && q.address >> 12 >= 1 && q.address >> 12 <= 4 &&
        (b.written_values[q.data] < 1 || b.written_values[q.data] > a.submissions)) {
      ++wrong;
      if (why.empty()) why = format("write 0x%08x executed %d times for %d submissions", q.data,
                                    b.written_values[q.data], a.submissions);
    }
    bool ok = a.status == kOk;
    if (q.opcode == kRead || q.opcode == kWrite) {
      const int d = q.address >> 12;
      if (d < 1 || d > 5) ok = a.status == kAddressError;
    } else if (q.opcode == kCalUpload) {
      ok = a.status == kOk || a.status == kBusyError || (a.status == kRangeError && q.output > 3);
    } else if (q.opcode == kCalActivate) {
      ok = a.status == kOk || a.status == kBusyError;
    } else if (q.opcode == kTraceRead && q.records > 64) {
      ok = a.status == kRangeError;
    }
    if (!ok) {
      ++wrong;
      if (why.empty()) why = format("%s answered %s", q.opcode == kRead ? "READ" : "request", status_name(a.status));
    }
  }
  const bool done = submitted == requests && host.idle();
  tally.check(done && wrong == 0 && host.window_refusals == 0,
              format("random: %d requests, %d answered, %d abandoned by %d host restarts, %ld resends, "
                     "%ld E_SEQUENCE, %ld E_SESSION, %ld E_WINDOW%s%s",
                     submitted, answered, abandoned, restarts, host.resends, host.sequence_refusals,
                     host.session_refusals, host.window_refusals, why.empty() ? "" : ": ", why.c_str()));
  tally.check(b.link_up_.lost + b.link_down_.lost > 0 && b.link_up_.duplicated > 0 && b.link_up_.reordered > 0 &&
                  b.stat(1) > 0,
              format("random: link lost %ld, duplicated %ld, reordered %ld, corrupted %ld frames; the MAC "
                     "dropped %u with a bad FCS and %u for want of buffer",
                     b.link_up_.lost + b.link_down_.lost, b.link_up_.duplicated + b.link_down_.duplicated,
                     b.link_up_.reordered + b.link_down_.reordered, b.link_up_.corrupted + b.link_down_.corrupted,
                     b.stat(1), b.stat(5)));

  // executions once each, the tables and registers as the model has them
  bool staging = true;
  for (int output = 0; output < 4; ++output) staging = staging && b.cal_.staging[output] == b.reference.staging[output];
  long model_writes = 0, bus_writes = 0;
  for (int d = 0; d < 4; ++d) {
    model_writes += b.reference.writes[d];
    bus_writes += b.write_strobes[d];
  }
  tally.check(staging && model_writes == bus_writes && b.cal_.errors == 0 && b.trace_.errors == 0,
              format("random: %ld domain writes executed and %ld strobes, %ld uploads, %ld activations, %ld "
                     "readouts, staging tables equal%s%s",
                     model_writes, bus_writes, b.reference.uploads, b.reference.activations, b.reference.readouts,
                     b.cal_.error_text.empty() ? "" : ", ", b.cal_.error_text.c_str()));
  tally.check(scoreboard_clean(b) && b.scoreboard_drained(), "random: " + scoreboard_text(b));
}

// ---------------------------------------------------------------------------
// Resets of each domain
// ---------------------------------------------------------------------------

// One access checked against the shadow
bool checked_access(Bench& b, Session& s, bool write, uint16_t address, uint32_t data, std::string& why) {
  const int d = (address >> 12) - 1;
  const Response r = write ? s.write(address, data) : s.read(address);
  if (r.status == 0xFF || r.sequence != s.sequence) {
    why = format("no response to %s 0x%04x", write ? "write" : "read", address);
    return false;
  }
  if (r.status != kOk) {
    why = format("%s 0x%04x answered %s", write ? "write" : "read", address, status_name(r.status));
    return false;
  }
  const bool mapped = (address & 0x0FF0) == 0;
  if (write) {
    if (mapped) b.shadow[d][address & 0xF] = data;
    return true;
  }
  const uint32_t expected = mapped ? b.shadow[d][address & 0xF] : 0;
  if (r.data() != expected) {
    why = format("read 0x%04x gave 0x%08x, expected 0x%08x", address, r.data(), expected);
    return false;
  }
  return true;
}

void check_domain_resets(Tally& tally, uint32_t seed) {
  std::printf("engine: resets of osc, dp, loop and drv\n");
  Bench b(seed);
  Session s{b, 1, 0x0404};
  std::mt19937 rng(seed);
  std::string why;

  // reset pulses while traffic runs
  int accesses = 0, refused = 0;
  bool ok = s.opened;
  for (int round = 0; round < 200 && ok; ++round) {
    const int d = 1 + static_cast<int>(rng() % 3);
    const uint16_t address = static_cast<uint16_t>((d + 1) << 12 | (rng() % 16));
    const bool write = rng() % 2;
    const uint32_t data = static_cast<uint32_t>(rng());
    const int64_t sent_ps = b.now_ps();
    Request q = make_access(write, s.number, ++s.sequence, address, data);
    b.send(q);
    b.run_us((rng() % 1600) * 1e-3);
    b.host_reset(d, true);
    b.run_us(0.02 + (rng() % 230) * 1e-3);
    b.host_reset(d, false);
    Response r;
    if (!b.receive(r) || r.sequence != s.sequence) {
      ok = false;
      why = "no response";
      break;
    }
    ++accesses;
    if (r.status == kResetError) {
      ++refused;
      if (write && b.last_write_ps[d] > sent_ps && b.last_write_ps[d] > b.last_reset_ps[d]) {
        ok = false;
        why = "a refused write landed after the reset";
      }
    } else if (r.status != kOk) {
      ok = false;
      why = format("access answered %s", status_name(r.status));
    } else if (write && b.last_write_ps[d] > b.last_reset_ps[d]) {
      b.shadow[d][address & 0xF] = data;
    }
    b.run_us(0.5);
    ok = ok && checked_access(b, s, false, address, 0, why);
  }
  tally.check(ok && b.strobes_in_reset == 0,
              format("%d accesses across dp, loop and drv reset pulses, %d refused with E_RESET, reads match the "
                     "shadow, %ld strobes in reset%s%s",
                     accesses, refused, b.strobes_in_reset, ok ? "" : ": ", why.c_str()));

  // a request whose frame lands at every point around the release
  for (int d = 1; d <= 3; ++d) {
    why.clear();
    int executed = 0, refused_here = 0;
    bool good = true;
    for (int offset = 0; offset < 100 && good; ++offset) {
      b.host_reset(d, true);
      b.run_us(0.3);
      const uint16_t address = static_cast<uint16_t>((d + 1) << 12 | 0x5);
      const uint32_t value = 0x5000u + static_cast<uint32_t>(offset);
      b.send(make_access(true, s.number, ++s.sequence, address, value));
      b.run_us(0.7 + offset * 0.01);
      b.host_reset(d, false);
      Response r;
      if (!b.receive(r) || r.sequence != s.sequence) {
        good = false;
        why = "no response";
        break;
      }
      if (r.status == kOk) {
        ++executed;
        b.shadow[d][5] = value;
      } else if (r.status == kResetError) {
        ++refused_here;
      } else {
        good = false;
        why = status_name(r.status);
      }
      b.run_us(0.3);
      good = good && checked_access(b, s, false, address, 0, why);
    }
    tally.check(good && executed > 0 && refused_here > 0,
                format("first access after a %s reset: %d executed, %d refused over a 1 us sweep%s%s",
                       kDomainNames[d], executed, refused_here, good ? "" : ": ", why.c_str()));
  }

  // osc reset alone: the crossings answer E_RESET, the engine keeps its session
  why.clear();
  int osc_refused = 0, osc_ok = 0;
  bool good = true;
  for (int offset = 0; offset < 40 && good; ++offset) {
    b.send(make_access(false, s.number, ++s.sequence, 0x2003));
    b.run_us(0.3 + offset * 0.03);
    b.osc_reset(true);
    b.run_us(0.2);
    b.osc_reset(false);
    Response r;
    if (!b.receive(r) || r.sequence != s.sequence) {
      good = false;
      why = "no response";
      break;
    }
    if (r.status == kResetError) ++osc_refused;
    else if (r.status == kOk) ++osc_ok;
    else {
      good = false;
      why = status_name(r.status);
    }
    // the osc reset holds every domain in reset, so their registers are back at 0
    b.run_us(1.5);
    for (auto& domain : b.shadow)
      for (uint32_t& value : domain) value = 0;
    good = good && checked_access(b, s, false, 0x2003, 0, why) && checked_access(b, s, true, 0x3004, offset, why);
  }
  tally.check(good && osc_refused > 0,
              format("osc reset at 40 points of a read: %d E_RESET, %d OK, the session and the next requests "
                     "carry on%s%s",
                     osc_refused, osc_ok, good ? "" : ": ", why.c_str()));

  // first access after an osc reset
  why.clear();
  good = true;
  int first_ok = 0, first_refused = 0;
  for (int offset = 0; offset < 80 && good; ++offset) {
    b.osc_reset(true);
    b.run_us(0.3);
    b.send(make_access(false, s.number, ++s.sequence, 0x1003));
    b.run_us(0.7 + offset * 0.01);
    b.osc_reset(false);
    Response r;
    if (!b.receive(r) || r.sequence != s.sequence) {
      good = false;
      why = "no response";
      break;
    }
    if (r.status == kOk) ++first_ok;
    else if (r.status == kResetError) ++first_refused;
    else {
      good = false;
      why = status_name(r.status);
    }
    b.run_us(1.5);
  }
  tally.check(good && first_ok > 0 && first_refused > 0,
              format("first access after an osc reset: %d executed, %d refused over a 0.8 us sweep%s%s", first_ok,
                     first_refused, good ? "" : ": ", why.c_str()));
}

void check_eth_resets(Tally& tally, uint32_t seed) {
  std::printf("engine: resets of eth and eth_rx\n");
  Bench b(seed);
  std::string why;

  // eth reset at 40 points of an access: no stale answer, the session is gone, a new one works
  bool ok = true;
  Session first{b, 1, 0x0500};
  uint16_t sequence = 0;
  for (int offset = 0; offset < 40 && ok; ++offset) {
    const uint32_t value = 0xA0u + static_cast<uint32_t>(offset);
    b.send(make_access(true, 1, ++sequence, 0x3003, value));
    b.run_us(0.55 + offset * 0.02);
    b.eth_reset(true);
    b.run_us(0.1);
    b.eth_reset(false);
    b.run_us(2.0);
    b.drop_received();
    const Response refused = b.transact(make_access(false, 1, ++sequence, 0x3003));
    if (refused.status != kSessionError || refused.field16(0) != 0) {
      ok = false;
      why = format("request after the reset answered %s", status_name(refused.status));
      break;
    }
    Session again{b, 1, static_cast<uint16_t>(0x0600 + offset)};
    const Response r = again.read(0x3003);
    sequence = again.sequence;
    if (!again.opened || r.status != kOk || (r.data() != b.shadow[2][3] && r.data() != value)) {
      ok = false;
      why = format("read after the reset answered %s with 0x%x", status_name(r.status), r.data());
      break;
    }
    b.shadow[2][3] = r.data();
  }
  tally.check(first.opened && ok && b.busy_in_reset == 0,
              format("eth reset at 40 points of a write: no stale answer, session 0 until OPEN, %ld cycles with "
                     "an engine output active in reset%s%s",
                     b.busy_in_reset, ok ? "" : ": ", why.c_str()));

  // eth reset during a readout and during an upload
  Session s{b, 2, 0x0701};
  b.trace_.state = 1;
  b.trace_.write_until(200);
  Request long_read = make(kTraceRead, s.number, ++s.sequence);
  long_read.records = 64;
  b.trace_.beat_chance = 0.2;
  b.send(long_read);
  b.run_us(15.0);
  b.eth_reset(true);
  b.run_us(0.1);
  b.eth_reset(false);
  b.trace_.beat_chance = 0.8;
  b.run_us(5.0);
  b.drop_received();
  Session s2{b, 3, 0x0702};
  Request upload = make(kCalUpload, s2.number, ++s2.sequence);
  upload.values.assign(256, 7);
  b.cal_.ready_chance = 0.1;
  b.send(upload);
  b.run_us(10.0);
  b.eth_reset(true);
  b.run_us(0.1);
  b.eth_reset(false);
  b.cal_.ready_chance = 0.75;
  b.run_us(2.0);
  b.drop_received();
  Session s3{b, 4, 0x0703};
  std::vector<TraceRecord> records;
  const bool readout_ok = readout(b, s3, 10, 20, records, why) && records_match(records, 10, why);
  tally.check(s3.opened && readout_ok && b.busy_in_reset == 0,
              "eth reset in the middle of a readout and of an upload, then a session and readout work" +
                  (why.empty() ? "" : ": " + why));

  // eth_rx alone: the frame on the wire is lost, the next one is answered
  Session s5{b, 6, 0x0901};
  b.send(make_access(false, s5.number, ++s5.sequence, 0x2001));
  b.run_us(0.2);
  b.eth_rx_reset(true);
  b.run_us(0.1);
  b.eth_rx_reset(false);
  const bool lost = b.quiet(5.0);
  const Response after = b.transact(make_access(false, s5.number, s5.sequence, 0x2001));
  tally.check(s5.opened && lost && after.status == kOk,
              format("eth_rx reset during a frame loses it, the resend is answered %s", status_name(after.status)));
}

#ifndef WITH_MAC
// The engine takes a frame in the first cycle after its reset ends
void check_first_cycle(Tally& tally) {
  Bench b(21);
  b.mac_.rx_gap = 0.0;
  int answered = 0;
  for (int offset = 0; offset < 24; ++offset) {
    b.eth_reset(true);
    b.run_us(0.3);
    b.mac_.hold_in_reset = true;
    b.send(make(kOpen, static_cast<uint16_t>(1 + offset), 0x0A00));
    b.run_us(1.5 + offset * 0.001);
    b.eth_reset(false);
    Response r;
    if (b.receive(r, 10.0) && r.status == kOk) ++answered;
    b.mac_.hold_in_reset = false;
  }
  tally.check(answered == 24 && b.first_take_after_reset == 24,
              format("a frame waiting at the release is taken in the first cycle after the eth reset in %ld of 24 "
                     "tries and answered in %d",
                     b.first_take_after_reset, answered));
}
#endif


// ---------------------------------------------------------------------------
// Protocol cases found by the models, each to its end
// ---------------------------------------------------------------------------

std::map<std::string, std::string> fields(std::istringstream& in) {
  std::map<std::string, std::string> out;
  std::string word;
  while (in >> word) {
    const size_t eq = word.find('=');
    if (eq == std::string::npos) out[word] = "";
    else out[word.substr(0, eq)] = word.substr(eq + 1);
  }
  return out;
}

uint32_t number(const std::string& text) { return static_cast<uint32_t>(std::strtoul(text.c_str(), nullptr, 0)); }

int domain_of(const std::string& name) {
  for (int d = 0; d < kDomains; ++d)
    if (name == kDomainNames[d]) return d;
  return -1;
}

uint16_t register_of(const std::string& name) {
  if (name == "target") return 0x3000;
  if (name == "clear") return 0x1021;
  return static_cast<uint16_t>(number(name));
}

uint32_t data_of(const std::string& text) {
  const int d = domain_of(text);
  if (d > 0) return 1u << (d + 3);  // reset controller index: dp 4, loop 5, drv 6
  return number(text);
}

Request case_request(const std::string& opcode, std::map<std::string, std::string>& f, bool& known) {
  known = true;
  Request r;
  if (opcode == "READ" || opcode == "WRITE") {
    r = make_access(opcode == "WRITE", 0, 0, register_of(f["reg"]), data_of(f["data"]));
  } else if (opcode == "TRACE_CONTROL") {
    r = make(kTraceControl, 0, 0);
    r.command = static_cast<uint8_t>(number(f["command"]));
    r.depth = static_cast<uint16_t>(number(f["depth"]));
  } else if (opcode == "TRACE_READ") {
    r = make(kTraceRead, 0, 0);
    r.record = number(f["record"]);
    r.records = static_cast<uint16_t>(f.count("count") ? number(f["count"]) : 1);
  } else if (opcode == "CAL_ACTIVATE") {
    r = make(kCalActivate, 0, 0);
    r.output = static_cast<uint8_t>(number(f["output"]));
  } else {
    known = false;
  }
  return r;
}

void replay(Tally& tally, const std::string& path) {
  std::ifstream file(path);
  const std::string name = path.substr(path.find_last_of('/') + 1);
  if (!file) {
    tally.check(false, "case " + name + ": cannot open");
    return;
  }
  Bench b(31);
  b.scoreboard = true;
  b.counters_known = true;
  b.mac_.rx_gap = 0.0;
  b.mac_.tx_stall = 0.0;
  const uint32_t executed_at_start = b.executed();
  std::map<std::string, Request> sent;
  std::map<uint16_t, uint16_t> last_sequence;
  std::string line, failure;
  int line_number = 0, checks = 0;
  bool timeout_expected = false;

  while (std::getline(file, line) && failure.empty()) {
    ++line_number;
    const size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream in(line);
    std::string verb;
    if (!(in >> verb)) continue;

    if (verb == "open") {
      std::string label;
      in >> label;
      auto f = fields(in);
      Request r = make(kOpen, static_cast<uint16_t>(number(f["session"])), static_cast<uint16_t>(number(f["nonce"])));
      sent[label] = r;
      b.send(r);
    } else if (verb == "send") {
      std::string label, opcode;
      in >> label >> opcode;
      auto f = fields(in);
      bool known = false;
      Request r = case_request(opcode, f, known);
      if (!known) {
        failure = format("line %d: unknown opcode %s", line_number, opcode.c_str());
        break;
      }
      r.session = static_cast<uint16_t>(number(f["session"]));
      r.sequence = f.count("seq") ? static_cast<uint16_t>(number(f["seq"]))
                                  : static_cast<uint16_t>(last_sequence[r.session] + 1);
      last_sequence[r.session] = r.sequence;
      sent[label] = r;
      b.send(r);
    } else if (verb == "repeat") {
      // consecutive requests, four in flight, each answered OK
      int times = 0;
      std::string word, opcode;
      in >> times >> word >> opcode;
      auto f = fields(in);
      bool known = false;
      Request r = case_request(opcode, f, known);
      r.session = static_cast<uint16_t>(number(f["session"]));
      std::deque<uint16_t> waiting;
      int sent_count = 0;
      while ((sent_count < times || !waiting.empty()) && failure.empty()) {
        while (sent_count < times && waiting.size() < 4) {
          r.sequence = static_cast<uint16_t>(last_sequence[r.session] + 1);
          last_sequence[r.session] = r.sequence;
          b.send(r);
          waiting.push_back(r.sequence);
          ++sent_count;
        }
        Response response;
        if (!b.receive(response) || response.status != kOk || response.sequence != waiting.front())
          failure = format("line %d: repeated request %d not answered OK (%s)", line_number,
                           sent_count - static_cast<int>(waiting.size()), status_name(response.status));
        waiting.pop_front();
      }
      ++checks;
    } else if (verb == "resend") {
      std::string label;
      in >> label;
      if (!sent.count(label)) failure = format("line %d: unknown label %s", line_number, label.c_str());
      else b.send(sent[label]);
    } else if (verb == "expect") {
      std::string label, statuses;
      in >> label >> statuses;
      auto f = fields(in);
      if (!sent.count(label)) {
        failure = format("line %d: unknown label %s", line_number, label.c_str());
        break;
      }
      std::vector<int> allowed;
      std::stringstream list(statuses);
      std::string one;
      while (std::getline(list, one, '|')) allowed.push_back(status_code(one.c_str()));
      const Request& q = sent[label];
      Response r;
      if (!b.receive(r)) {
        failure = format("line %d: no response for %s", line_number, label.c_str());
        break;
      }
      bool good = r.session == q.session && r.sequence == q.sequence && r.opcode == (q.opcode | 0x80);
      bool status_ok = false;
      for (int code : allowed) status_ok = status_ok || code == r.status;
      if (allowed.size() == 1 && allowed[0] == kTimeoutError) timeout_expected = true;
      if (f.count("data") && r.data() != number(f["data"])) good = false;
      if (f.count("current") && r.field16(0) != number(f["current"])) good = false;
      std::string why;
      if (good && status_ok && f.count("records")) {
        // every frame of the readout, then each record's status and data
        std::vector<TraceRecord> records;
        uint32_t first = 0;
        std::vector<TraceRecord> these;
        good = r.trace_records(first, these) && first == q.record;
        records = these;
        for (int part = 1; good && part * 8 < q.records; ++part) {
          Response more;
          good = b.receive(more) && more.part == part && more.trace_records(first, these);
          records.insert(records.end(), these.begin(), these.end());
        }
        std::stringstream items(f["records"]);
        std::string item;
        size_t k = 0;
        while (good && std::getline(items, item, ',')) {
          const size_t colon = item.find(':');
          const uint32_t n = number(item.substr(0, colon));
          const int code = record_status_code(item.substr(colon + 1).c_str());
          if (k >= records.size() || records[k].number != n || records[k].status != code) {
            good = false;
            why = format(" (record %u %s)", k < records.size() ? records[k].number : 0,
                         k < records.size() ? record_status_name(records[k].status) : "missing");
          }
          ++k;
        }
        good = good && k == records.size() && records_match(records, q.record, why);
      }
      if (!good || !status_ok)
        failure = format("line %d: %s answered %s seq %u data %u%s", line_number, label.c_str(),
                         status_name(r.status), r.sequence, r.data(), why.c_str());
      ++checks;
    } else if (verb == "clock") {
      std::string domain, action;
      in >> domain >> action;
      auto f = fields(in);
      const int d = domain_of(domain);
      if (action == "start") {
        b.start(d);
      } else if (f["at"] == "capture") {
        if (!b.run_until([&]() { return b.req_seen(d); }, 50.0)) failure = "request never reached the domain";
        b.stop(d);
      } else if (f["at"] == "ack") {
        if (!b.run_until([&]() { return b.ack(d); }, 50.0)) failure = "acknowledge never raised";
        b.stop(d);
      } else {
        b.stop(d);
      }
    } else if (verb == "wait") {
      std::string time;
      in >> time;
      b.run_us(std::strtod(time.c_str(), nullptr));
    } else if (verb == "count") {
      auto f = fields(in);
      const uint32_t moved = b.executed() - executed_at_start;
      if (moved != number(f["executed"]))
        failure = format("line %d: executed count moved by %u, expected %s", line_number, moved,
                         f["executed"].c_str());
      ++checks;
    } else if (verb == "records") {
      std::string count;
      in >> count;
      if (!b.trace_.write_until(number(count)))
        failure = format("line %d: the writer stopped at %u records", line_number, b.trace_.written);
    } else if (verb == "writer") {
      std::string word, record;
      in >> word >> record;
      auto f = fields(in);
      const std::string at = f["at"];
      b.trace_.start_at_word(number(record), std::atoi(at.substr(at.find_last_of('-') + 1).c_str()));
    } else if (verb == "trigger") {
      b.trace_.arc();
    } else {
      failure = format("line %d: unknown line '%s'", line_number, verb.c_str());
    }
  }

  b.run_us(2.0);
  if (failure.empty() && !scoreboard_clean(b)) failure = scoreboard_text(b);

  // every time-out after exactly its count of osc cycles at the frequency in use
  std::string timing;
  const double expected_ns = kTimeoutCycles * 1e3 / b.osc_mhz;
  if (failure.empty() && timeout_expected && b.timeouts.empty())
    failure = "E_TIMEOUT answered but no time-out seen at xing_timeout";
  for (const Bench::Timeout& t : b.timeouts) {
    timing += format(", %s time-out after %ld osc cycles, %.1f ns", kDomainNames[t.domain], t.cycles, t.ns);
    if (failure.empty() && (t.cycles != kTimeoutCycles || std::fabs(t.ns - expected_ns) > 0.01))
      failure = format("%s time-out after %ld osc cycles, %.1f ns, expected %d cycles, %.1f ns at %.1f MHz",
                       kDomainNames[t.domain], t.cycles, t.ns, kTimeoutCycles, expected_ns, b.osc_mhz);
  }

  tally.check(failure.empty(), failure.empty() ? format("case %s: to its end, %d checks and %ld responses against "
                                                        "the model%s",
                                                        name.c_str(), checks, b.compared, timing.c_str())
                                               : "case " + name + ": " + failure);
}

}  // namespace

const std::vector<std::string> short_cases = {
    "late_acknowledge", "r7_dead_clock", "timeout_late_write", "stale_response", "back_to_back_duplicate",
    "restart_window", "stale_open", "trace_freeze_pretrigger", "trace_overwritten_during_read",
    "trace_record_being_written"};
const std::vector<std::string> lap_cases = {"sequence_lap", "flushed_entry"};

void replay_cases(Tally& tally, const std::string& folder, const std::vector<std::string>& names, bool laps) {
  std::printf("engine: protocol cases%s\n", laps ? " with a lap of the sequence number" : "");
  for (const std::string& file : names) replay(tally, folder + "/" + file + ".txt");
}

std::vector<std::string> split(const std::string& list) {
  std::vector<std::string> items;
  std::stringstream in(list);
  std::string item;
  while (std::getline(in, item, ','))
    if (!item.empty()) items.push_back(item);
  return items;
}

struct Options {
  std::string cases = "tests/cases/protocol";
  std::string sections = "sessions,registers,calibration,trace,random,resets,eth,first,cases,laps";
  std::vector<std::string> case_names = short_cases;
  uint32_t seed = 1;
  int requests = 3000;
};

void run_sections(Tally& tally, const Options& options) {
  auto want = [&](const char* name) {
    return ("," + options.sections + ",").find(std::string(",") + name + ",") != std::string::npos;
  };
  std::printf("engine: oscillator at %.1f MHz\n", oscillator_mhz);
  if (want("sessions")) check_sessions(tally);
  if (want("registers")) check_registers(tally);
  if (want("calibration")) check_calibration(tally);
  if (want("trace")) check_trace(tally);
  if (want("random")) check_random(tally, options.seed, options.requests);
  if (want("resets")) check_domain_resets(tally, options.seed + 1);
  if (want("eth")) check_eth_resets(tally, options.seed + 2);
#ifndef WITH_MAC
  if (want("first")) check_first_cycle(tally);
#endif
  if (want("cases")) replay_cases(tally, options.cases, options.case_names, false);
  if (want("laps")) replay_cases(tally, options.cases, lap_cases, true);
}

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Tally tally;
  Options options;
  std::vector<double> corners;
  Options corner;
  corner.sections.clear();
  for (int n = 1; n < argc; ++n) {
    const std::string arg = argv[n];
    if (arg[0] == '+') continue;
    const size_t eq = arg.find('=');
    const std::string key = arg.substr(0, eq), value = eq == std::string::npos ? "" : arg.substr(eq + 1);
    if (key == "cases") options.cases = value;
    else if (key == "sections") options.sections = value;
    else if (key == "seed") options.seed = static_cast<uint32_t>(std::strtoul(value.c_str(), nullptr, 0));
    else if (key == "requests") options.requests = std::atoi(value.c_str());
    else if (key == "osc") oscillator_mhz = std::strtod(value.c_str(), nullptr);
    else if (key == "corners")
      for (const std::string& mhz : split(value)) corners.push_back(std::strtod(mhz.c_str(), nullptr));
    else if (key == "corner_sections") corner.sections = value;
    else if (key == "corner_cases") corner.case_names = split(value);
    else {
      std::printf("engine: unknown argument %s\n0 passed, 1 failed\n", arg.c_str());
      return 1;
    }
  }
#ifdef WITH_MAC
  std::printf("engine: frames pass through eth_mac at the byte level\n");
#else
  std::printf("engine: frames pass through the MAC stand-in of the harness\n");
#endif

  run_sections(tally, options);

  // the crossings again at the oscillator's tolerance corners
  corner.cases = options.cases;
  corner.seed = options.seed;
  corner.requests = options.requests;
  for (const double mhz : corners) {
    oscillator_mhz = mhz;
    tally.prefix = format("osc %.1f MHz: ", mhz);
    run_sections(tally, corner);
  }

  std::printf("%d passed, %d failed\n", tally.passed, tally.failed);
  return tally.failed ? 1 : 0;
}
