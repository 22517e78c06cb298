// Top-level closed-loop bench
#include "bench.h"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <stdexcept>
#include <cstdlib>

#include "Vrfg_top.h"
#include "Vrfg_top___024root.h"
#include "arc.h"
#include "calpower.h"
#include "drive.h"
#include "loop.h"
#include "verilated.h"

namespace rfgtb {

namespace {

#define FIXED(x) rfg_top__DOT__core__DOT__fixed__DOT__##x
#define SENSE(k, x) FIXED(sensing__BRA__##k##__KET____DOT__sense__DOT__##x)
#define CAL(k, x) FIXED(sensing__BRA__##k##__KET____DOT__calibration__DOT__##x)
#define DRIVE(k, x) FIXED(drive__BRA__##k##__KET____DOT__output_stage__DOT__##x)
#define LOOPS(x) rfg_top__DOT__core__DOT__variant_a__DOT__loops__DOT__##x

int32_t sign_extend(uint64_t value, int bits) {
  const uint64_t sign = uint64_t(1) << (bits - 1);
  value &= (uint64_t(1) << bits) - 1;
  return static_cast<int32_t>(static_cast<int64_t>(value ^ sign) - static_cast<int64_t>(sign));
}

uint32_t wide_field(const VlWide<7>& wide, int low, int bits) {
  uint64_t value = wide[low / 32];
  if (low / 32 + 1 < 7) value |= uint64_t(wide[low / 32 + 1]) << 32;
  value >>= low % 32;
  return static_cast<uint32_t>(value & ((uint64_t(1) << bits) - 1));
}

}  // namespace

// ---------------------------------------------------------------------------
// Unit boundaries and their models
// ---------------------------------------------------------------------------

struct SenseSignals {
  CData *clk, *rst, *smp_valid, *lane_ok, *freq_load, *pulse_off, *blank_in;
  SData *smp_v, *smp_i;
  IData *freq_in, *freq_cur, *reg_rdata;
  CData *dm_valid, *primed, *arc_event, *arc_blank_req;
  VlWide<7>* dm_data;
  CData *reg_req, *reg_we;
  SData* reg_addr;
  IData* reg_wdata;
};

struct CalSignals {
  CData *rst, *dm_valid, *primed, *blank, *lane_ok, *pw_valid, *meas_strobe, *reg_req, *reg_we;
  VlWide<7>*dm_data, *meas_word;
  IData *freq_cur, *pw_pf1, *pw_pr1, *pw_pf2, *pw_pf3, *pw_zre, *pw_zim, *reg_wdata, *reg_rdata;
  SData* reg_addr;
  CData *tbl_we, *tbl_activate;
  SData* tbl_addr;
  IData* tbl_data;
};

struct DriveSignals {
  CData *clk, *rst, *ctl_valid, *blank_async, *live_async, *fault_async;
  QData* ctl_word;
  CData *drv_word, *pwm_hi_word, *pwm_lo_word, *pulse_off, *drv_alive_toggle, *reg_req, *reg_we;
  SData* reg_addr;
  IData *reg_wdata, *reg_rdata;
};

#define SENSE_SIGNALS(k)                                                                     \
  SenseSignals {                                                                             \
    &r->SENSE(k, clk), &r->SENSE(k, rst), &r->SENSE(k, smp_valid), &r->SENSE(k, lane_ok),    \
        &r->SENSE(k, freq_load), &r->SENSE(k, pulse_off), &r->SENSE(k, blank_in),            \
        &r->SENSE(k, smp_v), &r->SENSE(k, smp_i), &r->SENSE(k, freq_in),                     \
        &r->SENSE(k, freq_cur), &r->SENSE(k, reg_rdata), &r->SENSE(k, dm_valid),             \
        &r->SENSE(k, primed), &r->SENSE(k, arc_event), &r->SENSE(k, arc_blank_req),          \
        &r->SENSE(k, dm_data), &r->SENSE(k, reg_req), &r->SENSE(k, reg_we),                  \
        &r->SENSE(k, reg_addr), &r->SENSE(k, reg_wdata)                                      \
  }

#define CAL_SIGNALS(k)                                                                       \
  CalSignals {                                                                               \
    &r->CAL(k, rst), &r->CAL(k, dm_valid), &r->CAL(k, primed), &r->CAL(k, blank),            \
        &r->CAL(k, lane_ok), &r->CAL(k, pw_valid), &r->CAL(k, meas_strobe),                  \
        &r->CAL(k, reg_req), &r->CAL(k, reg_we), &r->CAL(k, dm_data), &r->CAL(k, meas_word), \
        &r->CAL(k, freq_cur), &r->CAL(k, pw_pf1), &r->CAL(k, pw_pr1), &r->CAL(k, pw_pf2),    \
        &r->CAL(k, pw_pf3), &r->CAL(k, pw_zre), &r->CAL(k, pw_zim), &r->CAL(k, reg_wdata),   \
        &r->CAL(k, reg_rdata), &r->CAL(k, reg_addr), &r->CAL(k, tbl_we),                     \
        &r->CAL(k, tbl_activate), &r->CAL(k, tbl_addr), &r->CAL(k, tbl_data)                 \
  }

#define DRIVE_SIGNALS(k)                                                                     \
  DriveSignals {                                                                             \
    &r->DRIVE(k, clk), &r->DRIVE(k, rst), &r->DRIVE(k, ctl_valid), &r->DRIVE(k, blank_async), \
        &r->DRIVE(k, live_async), &r->DRIVE(k, fault_async), &r->DRIVE(k, ctl_word),         \
        &r->DRIVE(k, drv_word), &r->DRIVE(k, pwm_hi_word), &r->DRIVE(k, pwm_lo_word),        \
        &r->DRIVE(k, pulse_off), &r->DRIVE(k, drv_alive_toggle), &r->DRIVE(k, reg_req),      \
        &r->DRIVE(k, reg_we), &r->DRIVE(k, reg_addr), &r->DRIVE(k, reg_wdata),               \
        &r->DRIVE(k, reg_rdata)                                                              \
  }

// rfg_loops_a: one input register stage, four loops, one read data register; each loop and its
// input stage leave reset one edge after rst falls, through their own reset branch flop
class LoopsModel {
 public:
  struct Inputs {
    std::array<rfg::LoopMeasurement, 4> meas{};
    unsigned meas_new = 0, blank = 0, fault = 0, pulse_on = 0;
    bool reg_req = false, reg_we = false;
    uint32_t reg_addr = 0, reg_wdata = 0;
  };
  struct Outputs {
    unsigned ctl_strobe = 0;
    std::array<uint64_t, 4> ctl_word{};
    std::array<uint32_t, 4> freq_out{};
    uint32_t reg_rdata = 0;
  };

  LoopsModel() : loops_{rfg::LevelLoop(0), rfg::LevelLoop(1), rfg::LevelLoop(2), rfg::LevelLoop(3)} {
    reset();
  }

  void reset() {
    for (auto& loop : loops_) loop.reset();
    held_ = Inputs{};
    for (auto& o : last_) {
      o = rfg::LoopCycleOutput{};
      o.freq_out = kF0;
    }
    rdata_ = 0;
    branch_reset_ = true;
  }

  Outputs clock(const Inputs& in) {
    // the first edge after rst falls: the branches still hold the loops and their input stage,
    // which reset() left in their reset state
    if (branch_reset_) {
      branch_reset_ = false;
      Outputs out;
      for (unsigned k = 0; k < 4; ++k) out.freq_out[k] = kF0;
      return out;
    }
    uint32_t rdata_next = 0;
    for (const auto& o : last_) rdata_next |= o.reg_rdata;
    for (unsigned k = 0; k < 4; ++k) {
      rfg::LoopCycleInput ci;
      ci.meas_new = (held_.meas_new >> k) & 1u;
      ci.meas_word = held_.meas[k];
      ci.blank = (held_.blank >> k) & 1u;
      ci.fault = (held_.fault >> k) & 1u;
      ci.pulse_on = (held_.pulse_on >> k) & 1u;
      ci.reg_req = held_.reg_req;
      ci.reg_we = held_.reg_we;
      ci.reg_addr = held_.reg_addr;
      ci.reg_wdata = held_.reg_wdata;
      last_[k] = loops_[k].clock(ci);
    }
    held_ = in;
    rdata_ = rdata_next;
    Outputs out;
    for (unsigned k = 0; k < 4; ++k) {
      out.ctl_strobe |= (last_[k].ctl_strobe ? 1u : 0u) << k;
      out.ctl_word[k] = last_[k].ctl_word;
      out.freq_out[k] = last_[k].freq_out;
    }
    out.reg_rdata = rdata_;
    return out;
  }

 private:
  std::array<rfg::LevelLoop, 4> loops_;
  Inputs held_;
  std::array<rfg::LoopCycleOutput, 4> last_{};
  uint32_t rdata_ = 0;
  bool branch_reset_ = true;
};

struct Checkers {
  explicit Checkers(Vrfg_top___024root* r, std::map<std::string, Counts>& counts)
      : counts(counts),
        sense_signals{SENSE_SIGNALS(0), SENSE_SIGNALS(1), SENSE_SIGNALS(2), SENSE_SIGNALS(3)},
        cal_signals{CAL_SIGNALS(0), CAL_SIGNALS(1), CAL_SIGNALS(2), CAL_SIGNALS(3)},
        drive_signals{DRIVE_SIGNALS(0), DRIVE_SIGNALS(1), DRIVE_SIGNALS(2), DRIVE_SIGNALS(3)},
        sense{rfg::SenseOutput(0), rfg::SenseOutput(1), rfg::SenseOutput(2), rfg::SenseOutput(3)},
        cal{rfg::CalPower(0), rfg::CalPower(1), rfg::CalPower(2), rfg::CalPower(3)},
        drive{rfg::DriveOutput(0), rfg::DriveOutput(1), rfg::DriveOutput(2), rfg::DriveOutput(3)},
        root(r) {
    for (int k = 0; k < 4; ++k) {
      sense[k].reset();
      cal[k].reset();
      drive[k].reset();
    }
    pairing.reset();
  }

  std::map<std::string, Counts>& counts;
  std::array<SenseSignals, 4> sense_signals;
  std::array<CalSignals, 4> cal_signals;
  std::array<DriveSignals, 4> drive_signals;
  std::array<rfg::SenseOutput, 4> sense;
  std::array<rfg::CalPower, 4> cal;
  std::array<rfg::DriveOutput, 4> drive;
  rfg::ArcPairing pairing;
  LoopsModel loops;
  Vrfg_top___024root* root;

  // inputs captured before the edge
  std::array<rfg::SenseOutput::Inputs, 4> sense_in;
  bool dp_rst = false;
  unsigned pair_req = 0;
  bool pair_write = false, pair_value = false, pair_read = false;
  std::array<rfg::CalPowerInput, 4> cal_in;
  LoopsModel::Inputs loop_in;
  bool loop_rst = false;
  std::array<rfg::DriveInputs, 4> drive_in;
  bool drive_captured = false;

  // expected results of cal_power, by dp edge
  struct Due {
    uint64_t edge;
    rfg::CalPowerResult value;
    bool valid;
  };
  std::array<std::deque<Due>, 4> results, measurements;
  uint64_t dp_edge = 0;
  int64_t now_ps = 0;
  long prints = 0;

  Counts& count(const std::string& name) { return counts[name]; }

  void mismatch(const std::string& where, const std::string& what, uint64_t rtl, uint64_t model) {
    ++count(where).mismatches;
    if (prints++ < 20)
      std::printf("  MISMATCH %.3f us %s %s: rtl 0x%llx model 0x%llx\n", now_ps * 1e-6, where.c_str(),
                  what.c_str(), static_cast<unsigned long long>(rtl),
                  static_cast<unsigned long long>(model));
  }

  void check(const std::string& where, const char* what, uint64_t rtl, uint64_t model) {
    if (rtl != model) mismatch(where, what, rtl, model);
  }

  // dp units
  void capture_dp() {
    dp_rst = *sense_signals[0].rst;
    for (int k = 0; k < 4; ++k) {
      const SenseSignals& s = sense_signals[k];
      rfg::SenseOutput::Inputs& in = sense_in[k];
      in.smp_valid = *s.smp_valid;
      in.smp_v = sign_extend(*s.smp_v, 12);
      in.smp_i = sign_extend(*s.smp_i, 12);
      in.lane_ok = *s.lane_ok;
      in.freq_load = *s.freq_load;
      in.freq_in = *s.freq_in;
      in.pulse_off = *s.pulse_off;
      in.blank_in = *s.blank_in;
      in.reg_req = *s.reg_req;
      in.reg_we = *s.reg_we;
      in.reg_addr = *s.reg_addr;
      in.reg_wdata = *s.reg_wdata;

      const CalSignals& c = cal_signals[k];
      rfg::CalPowerInput& ci = cal_in[k];
      ci.dm_valid = *c.dm_valid;
      for (int w = 0; w < 12; ++w) ci.dm[w] = sign_extend(wide_field(*c.dm_data, 18 * w, 18), 18);
      ci.primed = *c.primed;
      ci.blank = *c.blank;
      ci.lane_ok = *c.lane_ok;
      ci.freq_cur = *c.freq_cur;
      ci.reg_req = *c.reg_req;
      ci.reg_we = *c.reg_we;
      ci.reg_addr = *c.reg_addr;
      ci.reg_wdata = *c.reg_wdata;
      ci.tbl_we = *c.tbl_we;
      ci.tbl_activate = *c.tbl_activate;
      ci.tbl_addr = *c.tbl_addr;
      ci.tbl_data = *c.tbl_data;
    }
    pair_req = root->FIXED(pairing__DOT__blank_req);
    const bool addressed = root->FIXED(pairing__DOT__reg_req) &&
                           root->FIXED(pairing__DOT__reg_addr) == 0x020;
    pair_write = addressed && root->FIXED(pairing__DOT__reg_we);
    pair_read = addressed && !root->FIXED(pairing__DOT__reg_we);
    pair_value = root->FIXED(pairing__DOT__reg_wdata) & 1u;
  }

  void edge_dp() {
    ++dp_edge;
    if (!dp_rst) check_samples();
    for (int k = 0; k < 4; ++k) {
      const std::string name = "demodulator " + std::to_string(k);
      const SenseSignals& s = sense_signals[k];
      rfg::SenseOutput& m = sense[k];
      if (dp_rst)
        m.reset();
      else
        m.clock(sense_in[k]);
      const rfg::SenseOutput::Outputs o = m.outputs();
      Counts& c = count(name);
      ++c.compared;
      check(name, "freq_cur", *s.freq_cur, o.freq_cur);
      check(name, "dm_valid", *s.dm_valid, o.dm_valid);
      check(name, "primed", *s.primed, o.primed);
      check(name, "arc_event", *s.arc_event, o.arc_event);
      check(name, "arc_blank_req", *s.arc_blank_req, o.arc_blank_req);
      check(name, "reg_rdata", *s.reg_rdata, o.reg_rdata);
      if (o.dm_valid) {
        ++c.transactions;
        for (int w = 0; w < rfg::kDemodWords; ++w) {
          const uint32_t rtl = wide_field(*s.dm_data, 18 * w, 18);
          const uint32_t model = static_cast<uint32_t>(o.dm_data[w]) & 0x3ffffu;
          if (rtl != model) {
            mismatch(name, "dm_data word " + std::to_string(w), rtl, model);
            break;
          }
        }
      }
      if (o.freq_cur != last_freq[k]) {
        ++count("frequency word updates " + std::to_string(k)).transactions;
        last_freq[k] = o.freq_cur;
      }
    }

    // pairing
    if (dp_rst)
      pairing.reset();
    else
      pairing.clock(pair_req, pair_write, pair_value);
    const uint32_t pair_rdata = (!dp_rst && pair_read) ? (pairing.pair_mode() ? 1u : 0u) : 0u;
    ++count("arc pairing").compared;
    check("arc pairing", "blank", root->FIXED(pairing__DOT__blank), pairing.blank());
    check("arc pairing", "reg_rdata", root->FIXED(pairing__DOT__reg_rdata), pair_rdata);

    // calibration and power
    for (int k = 0; k < 4; ++k) {
      const std::string name = "power " + std::to_string(k);
      const CalSignals& s = cal_signals[k];
      uint32_t rdata_expected = 0;
      if (dp_rst) {
        cal[k].reset();
        results[k].clear();
        measurements[k].clear();
      } else {
        const rfg::CalPowerOutput out = cal[k].step(cal_in[k]);
        if (out.result_ready) results[k].push_back({dp_edge + rfg::CalPower::kLatency - 1, out.result, true});
        if (out.measurement_ready)
          measurements[k].push_back({dp_edge, out.measurement.value, out.measurement.valid});
        rdata_expected = out.reg_rdata;
      }
      Counts& c = count(name);
      ++c.compared;
      check(name, "reg_rdata", *s.reg_rdata, rdata_expected);

      const bool due = !results[k].empty() && results[k].front().edge <= dp_edge;
      if (*s.pw_valid || due) {
        if (!due) {
          mismatch(name, "pw_valid without a model result", 1, 0);
        } else if (!*s.pw_valid) {
          mismatch(name, "model result due, no pw_valid", 0, 1);
          results[k].pop_front();
        } else {
          const rfg::CalPowerResult& e = results[k].front().value;
          ++c.transactions;
          check(name, "pf1", *s.pw_pf1, e.pf1);
          check(name, "pr1", *s.pw_pr1, e.pr1);
          check(name, "pf2", *s.pw_pf2, e.pf2);
          check(name, "pf3", *s.pw_pf3, e.pf3);
          check(name, "zre", *s.pw_zre, static_cast<uint32_t>(e.zre));
          check(name, "zim", *s.pw_zim, static_cast<uint32_t>(e.zim));
          results[k].pop_front();
        }
      }

      const std::string meas_name = "measurement " + std::to_string(k);
      const bool meas_due = !measurements[k].empty() && measurements[k].front().edge <= dp_edge;
      if (*s.meas_strobe || meas_due) {
        if (!meas_due) {
          mismatch(meas_name, "meas_strobe without a model measurement", 1, 0);
        } else if (!*s.meas_strobe) {
          mismatch(meas_name, "model measurement due, no meas_strobe", 0, 1);
          measurements[k].pop_front();
        } else {
          const Due& d = measurements[k].front();
          const VlWide<7>& w = *s.meas_word;
          Counts& mc = count(meas_name);
          ++mc.transactions;
          ++mc.compared;
          if (d.valid) ++count("valid measurements " + std::to_string(k)).transactions;
          check(meas_name, "pf1", wide_field(w, 0, 32), d.value.pf1);
          check(meas_name, "pr1", wide_field(w, 32, 32), d.value.pr1);
          check(meas_name, "pf2", wide_field(w, 64, 32), d.value.pf2);
          check(meas_name, "pf3", wide_field(w, 96, 32), d.value.pf3);
          check(meas_name, "zre", wide_field(w, 128, 32), static_cast<uint32_t>(d.value.zre));
          check(meas_name, "zim", wide_field(w, 160, 32), static_cast<uint32_t>(d.value.zim));
          check(meas_name, "valid", w[6] & 1u, d.valid);
          measurements[k].pop_front();
        }
      }
    }
  }

  // loops
  void capture_loop() {
    Vrfg_top___024root* r = root;
    loop_rst = r->LOOPS(rst);
    const VlWide<7>* words[4] = {&r->LOOPS(meas_word_0), &r->LOOPS(meas_word_1),
                                 &r->LOOPS(meas_word_2), &r->LOOPS(meas_word_3)};
    for (int k = 0; k < 4; ++k) {
      std::array<uint32_t, 7> w;
      for (int n = 0; n < 7; ++n) w[n] = (*words[k])[n];
      loop_in.meas[k] = rfg::loop_unpack_meas(w);
    }
    loop_in.meas_new = r->LOOPS(meas_new);
    loop_in.blank = r->LOOPS(blank);
    loop_in.fault = r->LOOPS(fault);
    loop_in.pulse_on = r->LOOPS(pulse_on);
    loop_in.reg_req = r->LOOPS(reg_req);
    loop_in.reg_we = r->LOOPS(reg_we);
    loop_in.reg_addr = r->LOOPS(reg_addr);
    loop_in.reg_wdata = r->LOOPS(reg_wdata);
  }

  void edge_loop() {
    Vrfg_top___024root* r = root;
    LoopsModel::Outputs o;
    if (loop_rst)
      loops.reset();
    else
      o = loops.clock(loop_in);
    if (loop_rst) {
      for (auto& f : o.freq_out) f = kF0;
    }
    const uint64_t words[4] = {r->LOOPS(ctl_word_0), r->LOOPS(ctl_word_1), r->LOOPS(ctl_word_2),
                               r->LOOPS(ctl_word_3)};
    const uint32_t freqs[4] = {r->LOOPS(freq_out_0), r->LOOPS(freq_out_1), r->LOOPS(freq_out_2),
                               r->LOOPS(freq_out_3)};
    Counts& c = count("loop");
    ++c.compared;
    check("loop", "ctl_strobe", r->LOOPS(ctl_strobe), o.ctl_strobe);
    check("loop", "reg_rdata", r->LOOPS(reg_rdata), o.reg_rdata);
    for (int k = 0; k < 4; ++k) {
      if ((o.ctl_strobe >> k) & 1u) ++c.transactions;
      if (words[k] != o.ctl_word[k]) mismatch("loop", "ctl_word_" + std::to_string(k), words[k], o.ctl_word[k]);
      if (freqs[k] != o.freq_out[k]) mismatch("loop", "freq_out_" + std::to_string(k), freqs[k], o.freq_out[k]);
    }
  }

  // drives
  void capture_drive() {
    for (int k = 0; k < 4; ++k) {
      const DriveSignals& s = drive_signals[k];
      rfg::DriveInputs& in = drive_in[k];
      in.rst = *s.rst;
      in.ctl_valid = *s.ctl_valid;
      in.ctl_word = *s.ctl_word;
      in.reg_req = *s.reg_req;
      in.reg_we = *s.reg_we;
      in.reg_addr = *s.reg_addr;
      in.reg_wdata = *s.reg_wdata;
    }
    drive_captured = true;
  }

  // clk_drv comes out of CLKDIVF, so its edge is evaluated after the dp, loop and osc edges of the
  // same instant, and the drive's synchronizers take the levels those edges have just set. The
  // asynchronous levels are therefore read after the evaluation.
  void edge_drive() {
    for (int k = 0; k < 4; ++k) {
      const std::string name = "drive " + std::to_string(k);
      const DriveSignals& s = drive_signals[k];
      drive_in[k].blank_async = *s.blank_async;
      drive_in[k].live_async = *s.live_async;
      drive_in[k].fault_async = *s.fault_async;
      const rfg::DriveOutputs& o = drive[k].step(drive_in[k]);
      Counts& c = count(name);
      ++c.compared;
      if (o.drv_word != 0 || o.pwm_hi_word != 0) ++c.transactions;
      check(name, "drv_word", *s.drv_word, o.drv_word);
      check(name, "pwm_hi_word", *s.pwm_hi_word, o.pwm_hi_word);
      check(name, "pwm_lo_word", *s.pwm_lo_word, o.pwm_lo_word);
      check(name, "pulse_off", *s.pulse_off, o.pulse_off);
      check(name, "drv_alive_toggle", *s.drv_alive_toggle, o.drv_alive_toggle);
      check(name, "reg_rdata", *s.reg_rdata, o.reg_rdata);
    }
  }

  std::array<uint32_t, 4> last_freq{{kF0, kF0, kF0, kF0}};

  // samples sent on the lanes, matched against the gearbox output in order
  struct Sent {
    int16_t v, i;
  };
  std::array<std::deque<Sent>, 4> sent;
  std::array<int, 4> in_step{};
  std::array<int64_t, 4> quiet_until{};
  std::array<std::deque<Sent>, 4> pending;

  void check_samples() {
    for (int k = 0; k < 4; ++k) {
      const rfg::SenseOutput::Inputs& in = sense_in[k];
      if (!in.smp_valid || now_ps < quiet_until[k]) {
        in_step[k] = 0;
        pending[k].clear();
        continue;
      }
      const std::string name = "ADC samples " + std::to_string(k);
      Counts& c = count(name);
      ++c.compared;
      std::deque<Sent>& queue = sent[k];
      const Sent got{static_cast<int16_t>(in.smp_v), static_cast<int16_t>(in.smp_i)};

      // in step: every sample must be the next one sent
      if (in_step[k]) {
        if (!queue.empty() && queue.front().v == got.v && queue.front().i == got.i) {
          ++c.transactions;
          queue.pop_front();
        } else {
          mismatch(name, "sample not sent in this order", (uint32_t(got.v) & 0xfff) << 12 | (uint32_t(got.i) & 0xfff),
                   queue.empty() ? 0 : (uint32_t(queue.front().v) & 0xfff) << 12 | (uint32_t(queue.front().i) & 0xfff));
          in_step[k] = 0;
          pending[k].clear();
        }
        continue;
      }

      // out of step: find 16 received samples in a row among the recent ones sent, because
      // quiet lanes repeat the same few noise values
      pending[k].push_back(got);
      if (pending[k].size() < 16) continue;
      while (queue.size() > 256) queue.pop_front();
      for (size_t at = 0; at + 16 <= queue.size(); ++at) {
        bool same = true;
        for (size_t n = 0; n < 16 && same; ++n)
          same = queue[at + n].v == pending[k][n].v && queue[at + n].i == pending[k][n].i;
        if (same) {
          queue.erase(queue.begin(), queue.begin() + at + 16);
          c.transactions += 16;
          in_step[k] = 1;
          break;
        }
      }
      if (!in_step[k]) pending[k].pop_front();
      else pending[k].clear();
    }
  }
};

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------

Bench::Bench(const Options& options) : options_(options) {
  top_ = new Vrfg_top;
  Vrfg_top___024root* r = top_->rootp;
  top_->rail_fault_n = 0xf;
  top_->interlock_n = 1;
  top_->adc_spi_miso = 0;
  top_->flash_miso = 0;
  top_->adc_clk = 0;
  top_->adc_data = 0;
  top_->adc_frame = 0;
  top_->ref_clk = 0;
  top_->rgmii_rxc = 0;
  top_->rgmii_rxd = 0;
  top_->rgmii_rx_ctl = 0;
  top_->phy_clk125 = 0;
  top_->eval();

  // clocks, each with its own phase
  ref_ = EdgeClock(kRefTickPs, 1000.0);
  osc_ = EdgeClock(1e6 / (2.0 * options.osc_mhz), 1311.0);
  eth_ = EdgeClock(1000.0, 517.0);
  rxc_ = EdgeClock(4000.0, 2203.0);
  const double adc_start[4] = {1400.0, 1733.0, 2111.0, 2537.0};
  const int alignment[4] = {0, 2, 3, 5};
  const double lane_clock_ps[4] = {300.0, 1200.0, 600.0, 1500.0};
  const std::array<double, kAdcLanes> lane_skew_ps[4] = {
      {0, 60, 120, 30, 90}, {0, 180, 420, 640, 90}, {0, 700, 1300, 250, 900}, {100, 0, 300, 200, 50}};
  for (int k = 0; k < 4; ++k) {
    AdcLink& a = adc_[k];
    a.clock = EdgeClock(kSlotPs, adc_start[k]);
    a.clock.set_offset_ppm(options.adc_ppm[k]);
    a.clock.set_wander(options.adc_wander_ns[k] * 1e3, options.adc_wander_period_us[k] * 1e6);
    a.alignment = alignment[k];
    a.next_ps = a.clock.time_ps(0);
    AdcLvdsConfig lanes;
    lanes.clock_ps = lane_clock_ps[k];
    lanes.skew_ps = lane_skew_ps[k];
    lanes.seed = options.seed * 7u + static_cast<uint32_t>(k);
    a.lvds = AdcLvds(lanes, alignment[k]);
  }

  // plant outputs, with ADC timing that matches the bit clocks
  for (int k = 0; k < 4; ++k) {
    rfg::PlantConfig config;
    config.match_frequency = rfg::kPlantNominalFrequency * (1.0 + options.match_offset);
    config.seed = options.seed * 131u + 7919u * static_cast<uint32_t>(k);
    config.sample_phase = std::fmod(0.37 + 0.23 * k, 1.0);
    config.clock_ppm = options.adc_ppm[k];
    config.drift_amplitude = options.adc_wander_ns[k] * 1e-9;
    config.drift_period = options.adc_wander_period_us[k] * 1e-6;
    plant_configs_.push_back(config);
    plants_[k] = std::make_unique<rfg::PlantOutput>(config);
  }

  checkers_ = std::make_unique<Checkers>(r, counts_);

#define LANE_TAP(n) lane_tap_[n] = &r->rfg_top__DOT__lane__BRA__##n##__KET____DOT__delay__DOT__tap
  LANE_TAP(0); LANE_TAP(1); LANE_TAP(2); LANE_TAP(3); LANE_TAP(4); LANE_TAP(5); LANE_TAP(6);
  LANE_TAP(7); LANE_TAP(8); LANE_TAP(9); LANE_TAP(10); LANE_TAP(11); LANE_TAP(12); LANE_TAP(13);
  LANE_TAP(14); LANE_TAP(15); LANE_TAP(16); LANE_TAP(17); LANE_TAP(18); LANE_TAP(19);
#undef LANE_TAP
}

Bench::~Bench() {
  top_->final();
  delete top_;
}

unsigned Bench::drv_en() const { return top_->drv_en; }
unsigned Bench::rail_en() const { return top_->rail_en; }
unsigned Bench::pwm_oe() const { return top_->rootp->rfg_top__DOT__pwm_oe; }
bool Bench::safe_fault() const { return top_->rootp->FIXED(safe_fault); }
unsigned Bench::lane_fault() const { return top_->rootp->FIXED(lane_fault); }
unsigned Bench::lane_locked() const { return top_->rootp->FIXED(lane_locked); }

void Bench::run_us(double us) {
  const int64_t end = now_ps_ + static_cast<int64_t>(us * 1e6);
  while (now_ps_ < end) step();
}

bool Bench::run_until(const std::function<bool()>& done, double limit_us) {
  const int64_t end = now_ps_ + static_cast<int64_t>(limit_us * 1e6);
  while (now_ps_ < end) {
    if (done()) return true;
    step();
  }
  return done();
}

// ---------------------------------------------------------------------------
// Clock and pin control
// ---------------------------------------------------------------------------

void Bench::stop_reference(bool stop) {
  if (stop == ref_stopped_) return;

  // samples around a stopped clock are garbage, so the sample check resynchronizes after it
  checkers_->quiet_until.fill(now_ps_ + 3000000);
  ref_stopped_ = stop;
  ref_stop_ps_ = stop ? now_ps_ : -1;
}

void Bench::stop_adc(int k, bool stop) {
  AdcLink& a = adc_[k];
  if (stop == a.stopped) return;
  a.stopped = stop;
  checkers_->quiet_until[k] = now_ps_ + 3000000;
  if (stop) {
    a.pll_stretch = 1.0;
    a.pll_time_ps = static_cast<double>(a.next_ps);
  } else {
    // restart the bit clock one bit from now, keeping the tick count and its phase order
    const int64_t tick = a.tick;
    const double shift = static_cast<double>(now_ps_) + kSlotPs - a.clock.nominal_ps(tick);
    EdgeClock fresh(kSlotPs, a.clock.nominal_ps(0) + shift);
    fresh.set_offset_ppm(a.clock.ppm());
    fresh.set_wander(0.0, 0.0);
    a.clock = fresh;
    a.next_ps = a.clock.time_ps(tick);
    a.started = false;
  }
}

void Bench::corrupt_frame(int k, int samples) { adc_[k].corrupt_samples = samples; }

void Bench::start_arc(int k, double duration_us) {
  plants_[k]->start_arc(duration_us * 1e-6);
  arc_[k] = ArcProbe{};
  arc_[k].armed = true;
}

// ---------------------------------------------------------------------------
// Event loop
// ---------------------------------------------------------------------------

void Bench::step() {
  Vrfg_top___024root* r = top_->rootp;

  // next edge of every source
  int64_t t = ref_.time_ps(ref_tick_);
  t = std::min(t, osc_.time_ps(osc_tick_));
  t = std::min(t, eth_.time_ps(eth_tick_));
  t = std::min(t, rxc_.time_ps(rxc_tick_));
  for (const AdcLink& a : adc_) t = std::min(t, a.next_ps);
  now_ps_ = t;
  checkers_->now_ps = t;


  bool dp_rise = false, dp_fall = false, loop_rise = false, drive_edge = false, osc_rise = false;
  std::array<bool, 4> adc_fired{};

  // reference family
  if (ref_.time_ps(ref_tick_) == t) {
    const int64_t i = ref_tick_++;

    // lock after 16 reference periods, lost 3 periods after the reference stops
    const bool locked = !ref_stopped_ ? i >= 16 * 42
                                      : t - ref_stop_ps_ < static_cast<int64_t>(3 * 42 * kRefTickPs);

    // Apply a change of LOCK just before the clock edges of this tick. A lock loss resets the
    // drive divider at once, and in the same evaluation as a rising CLKOP edge it would leave a
    // zero-width clk_drv pulse that the drive units count and the harness cannot see.
    if (locked != r->rfg_top__DOT__reference_pll__DOT__LOCK) {
      r->rfg_top__DOT__reference_pll__DOT__LOCK = locked;
      top_->eval();
    }

    const uint8_t op = (i % 4) < 2, os = (i % 12) < 6, os2 = (i % 24) < 12;
    dp_rise = os && !r->rfg_top__DOT__reference_pll__DOT__CLKOS;
    dp_fall = !os && r->rfg_top__DOT__reference_pll__DOT__CLKOS;
    loop_rise = os2 && !r->rfg_top__DOT__reference_pll__DOT__CLKOS2;
    drive_edge = op != r->rfg_top__DOT__reference_pll__DOT__CLKOP;
    r->rfg_top__DOT__reference_pll__DOT__CLKOP = op;
    r->rfg_top__DOT__reference_pll__DOT__CLKOS = os;
    r->rfg_top__DOT__reference_pll__DOT__CLKOS2 = os2;
    if (!ref_stopped_) {
      const uint8_t ref = (i % 42) < 21;
      if (ref != top_->ref_clk) ref_last_edge_ps_ = t;
      top_->ref_clk = ref;
    }
  }

  // oscillator
  if (osc_.time_ps(osc_tick_) == t) {
    const uint8_t level = (osc_tick_++ % 2) == 0;
    osc_rise = level && !r->rfg_top__DOT__oscillator__DOT__OSC;
    r->rfg_top__DOT__oscillator__DOT__OSC = level;
  }

  // PHY clock, in whole periods from a rising edge once the PHY runs to the next low level once
  // it is held in reset
  const bool eth_edge = eth_.time_ps(eth_tick_) == t;
  if (eth_edge) {
    const int64_t i = eth_tick_;
    if (!clock_on_ && phy_on_ && i % 8 == 0) {
      clock_on_ = true;
      clock_start_tick_ = i;
    }
    if (clock_on_ && !phy_on_ && (i % 8 == 4 || !top_->phy_clk125)) {
      clock_on_ = false;
      clock_stop_tick_ = i;
    }
    const uint8_t level = clock_on_ && (i % 8) < 4;
    if (level && !top_->phy_clk125) {
      PhyPulse& pulse = phy_pulses_.back();
      if (!phy_pin_) ++pulse.clock_rises;
      if (pulse.rise_ps >= 0 && pulse.clock_first_ps < 0) pulse.clock_first_ps = t;
      clock_last_ps_ = t;
    }
    top_->phy_clk125 = level;
  }

  // Ethernet and SRAM PLL on the PHY clock: the VCO starts after two input periods and runs on
  // when the input stops, LOCK rises after 16 input periods and falls 3 periods after it stops
  if (eth_edge) {
    const int64_t i = eth_tick_++;
    if (clock_on_ && i - clock_start_tick_ >= 16 && i % 40 == 0) pll_running_ = true;
    if (clock_on_ && i - clock_start_tick_ >= 128) pll_locked_ = true;
    if (!clock_on_ && clock_stop_tick_ >= 0 && i - clock_stop_tick_ >= 24) pll_locked_ = false;
    if (pll_running_) {
      r->rfg_top__DOT__eth_pll__DOT__CLKOP = (i % 8) < 4;
      r->rfg_top__DOT__eth_pll__DOT__CLKOS = ((i + 6) % 8) < 4;
      r->rfg_top__DOT__eth_pll__DOT__CLKOS2 = (i % 10) < 5;
    }
    r->rfg_top__DOT__eth_pll__DOT__LOCK = pll_locked_;
  }

  // RGMII receive clock of the PHY, started and stopped like phy_clk125
  const bool rxc_edge = rxc_.time_ps(rxc_tick_) == t;
  bool rxc_toggled = false;
  if (rxc_edge) {
    const int64_t j = rxc_tick_++;
    if (!rxc_on_ && phy_on_ && j % 2 == 0) {
      rxc_on_ = true;
      phy_link_ps_ = t + kPhyLinkPs;
    }
    if (rxc_on_ && !phy_on_ && (j % 2 == 1 || !top_->rgmii_rxc)) rxc_on_ = false;
    const uint8_t level = rxc_on_ && (j % 2) == 0;
    if (level && !top_->rgmii_rxc) {
      PhyPulse& pulse = phy_pulses_.back();
      if (!phy_pin_) ++pulse.clock_rises;
      if (pulse.rise_ps >= 0 && pulse.rxc_first_ps < 0) pulse.rxc_first_ps = t;
      rxc_last_ps_ = t;
    }
    rxc_toggled = level != top_->rgmii_rxc;
    top_->rgmii_rxc = level;
  }

  // ADC bit clocks and corner PLLs
  for (int k = 0; k < 4; ++k) {
    AdcLink& a = adc_[k];
    if (a.next_ps != t) continue;
    adc_fired[k] = true;
    const int64_t j = a.tick++;
    if (!a.stopped) {
      const unsigned bit = 1u << k;
      top_->adc_clk = (j % 2 == 0) ? (top_->adc_clk | bit) : (top_->adc_clk & ~bit);
      a.last_edge_ps = t;
    }
    if (k == 2) {
      r->rfg_top__DOT__adc_pll__BRA__2__KET____DOT__pll__DOT__CLKOP = (j % 2) == 0;
      r->rfg_top__DOT__adc_pll__BRA__2__KET____DOT__pll__DOT__CLKOS = (j % 7) < 4;
      r->rfg_top__DOT__adc_pll__BRA__2__KET____DOT__pll__DOT__LOCK = j >= 64;
    } else if (k == 3) {
      r->rfg_top__DOT__adc_pll__BRA__3__KET____DOT__pll__DOT__CLKOP = (j % 2) == 0;
      r->rfg_top__DOT__adc_pll__BRA__3__KET____DOT__pll__DOT__CLKOS = (j % 7) < 4;
      r->rfg_top__DOT__adc_pll__BRA__3__KET____DOT__pll__DOT__LOCK = j >= 64;
    }
    if (a.stopped) {
      // the corner PLL drifts toward its VCO floor, about 70 % of the rate
      a.pll_stretch = std::min(a.pll_stretch * 1.0004, 1.0 / 0.7);
      a.pll_time_ps += kSlotPs * a.pll_stretch;
      a.next_ps = k >= 2 ? static_cast<int64_t>(a.pll_time_ps) : INT64_MAX / 2;
    } else {
      a.next_ps = a.clock.time_ps(a.tick);
    }
  }


  // capture unit inputs before the edges
  if (dp_rise) checkers_->capture_dp();
  if (loop_rise) checkers_->capture_loop();
  const bool drv_low = !*checkers_->drive_signals[0].clk;
  if (drive_edge && drv_low) checkers_->capture_drive();

  top_->eval();

  // compare unit outputs after the edges
  if (dp_rise) checkers_->edge_dp();
  if (loop_rise) checkers_->edge_loop();
  const bool drv_rise = drive_edge && drv_low && *checkers_->drive_signals[0].clk;
  if (drv_rise && checkers_->drive_captured) checkers_->edge_drive();

  // edge clock start sequences, in osc edges
  if (osc_rise) {
    ++osc_edges_;
    const uint8_t stops[5] = {r->rfg_top__DOT__adc_direct__BRA__0__KET____DOT__start__DOT__stop,
                              r->rfg_top__DOT__adc_direct__BRA__1__KET____DOT__start__DOT__stop,
                              r->rfg_top__DOT__adc_pll__BRA__2__KET____DOT__start__DOT__stop,
                              r->rfg_top__DOT__adc_pll__BRA__3__KET____DOT__start__DOT__stop,
                              r->rfg_top__DOT__drv_start__DOT__stop};
    const uint8_t resets[5] = {r->rfg_top__DOT__adc_direct__BRA__0__KET____DOT__start__DOT__reset,
                               r->rfg_top__DOT__adc_direct__BRA__1__KET____DOT__start__DOT__reset,
                               r->rfg_top__DOT__adc_pll__BRA__2__KET____DOT__start__DOT__reset,
                               r->rfg_top__DOT__adc_pll__BRA__3__KET____DOT__start__DOT__reset,
                               r->rfg_top__DOT__drv_start__DOT__reset};
    for (int i = 0; i < 5; ++i) {
      EdgeStart& e = edge_start_[i];
      if (stops[i] && !e.stop && e.stop_rise < 0) e.stop_rise = osc_edges_;
      if (!resets[i] && e.reset && e.reset_fall < 0) e.reset_fall = osc_edges_;
      if (!stops[i] && e.stop && e.stop_fall < 0) e.stop_fall = osc_edges_;
      e.stop = stops[i];
      e.reset = resets[i];
    }
  }

  watch_phy_reset();

  if (dp_rise || dp_fall) serve_adc_spi();

  if (dp_rise) {
    const unsigned blank = r->FIXED(pairing__DOT__blank);
    for (int k = 0; k < 4; ++k)
      if ((blank >> k) & 1u) period_blank_[k] = true;
  }

  // RGMII pins: the next receive nibble after each RXC edge, transmit nibbles on each TXC edge,
  // both only while the PHY runs
  if (rxc_toggled) {
    uint8_t rxd = 0;
    bool rx_ctl = false;
    if (phy_on_) rgmii_rx_.rgmii_after_edge(top_->rgmii_rxc, rxd, rx_ctl);
    top_->rgmii_rxd = rxd;
    top_->rgmii_rx_ctl = rx_ctl;
  }
  if (eth_edge) {
    if (phy_on_) rgmii_tx_.rgmii(top_->rgmii_txc, top_->rgmii_txd, top_->rgmii_tx_ctl);
    if (rgmii_tx_.pending()) take_responses();
    serve_memories(eth_tick_ - 1);
  }
  if (!held_frames_.empty() && phy_link()) {
    for (const auto& frame : held_frames_) rgmii_rx_.queue(frame);
    held_frames_.clear();
  }

  // lane bits for the next bit period
  for (int k = 0; k < 4; ++k)
    if (adc_fired[k] && !adc_[k].stopped) adc_edge(k);

  // slots at the drive pins
  if (drive_edge) take_slot();
}

// ---------------------------------------------------------------------------
// PHY reset
// ---------------------------------------------------------------------------

// The PHY stops its clocks and drops the frames on the wire as soon as phy_rst_n is low, and
// starts again kPhyStartPs after the release. A release shorter than that is not seen by the PHY
// and stays part of the same pulse.
void Bench::watch_phy_reset() {
  const bool pin = top_->phy_rst_n;
  if (pin != phy_pin_) {
    phy_pin_ = pin;
    if (!pin) {
      PhyPulse& last = phy_pulses_.back();
      if (!phy_on_ && last.rise_ps >= 0) {
        last.rise_ps = last.rise_osc = -1;
        ++last.glitches;
      } else {
        PhyPulse pulse;
        pulse.fall_ps = now_ps_;
        pulse.fall_osc = osc_edges_;
        pulse.clock_last_ps = clock_last_ps_;
        pulse.rxc_last_ps = rxc_last_ps_;
        phy_pulses_.push_back(pulse);
      }
      phy_on_ = false;
      phy_start_ps_ = -1;

      // drop the frames on the wire in both directions
      phy_pulses_.back().frames_lost += static_cast<int>(rgmii_rx_.queued());
      rgmii_rx_ = FrameSource();
      rgmii_tx_ = FrameSink();
      top_->rgmii_rxd = 0;
      top_->rgmii_rx_ctl = 0;
    } else {
      PhyPulse& pulse = phy_pulses_.back();
      pulse.rise_ps = now_ps_;
      pulse.rise_osc = osc_edges_;
      pulse.pll_locked_at_rise = pll_locked_;
      phy_start_ps_ = now_ps_ + kPhyStartPs;
    }
  }
  if (pin && !phy_on_ && phy_start_ps_ >= 0 && now_ps_ >= phy_start_ps_) phy_on_ = true;
}

// The host sends a frame only while the PHY reports its link, and holds it until then
void Bench::to_phy(const std::vector<uint8_t>& frame) {
  if (phy_link())
    rgmii_rx_.queue(frame);
  else
    held_frames_.push_back(frame);
}

// ---------------------------------------------------------------------------
// ADC lanes
// ---------------------------------------------------------------------------

void Bench::next_adc_sample(int k) {
  AdcLink& a = adc_[k];
  ++a.sample;
  std::deque<rfg::PlantSample>& queue = plants_[k]->samples();

  // line the plant's samples up with this ADC once its clock runs
  if (!a.started) {
    if (queue.empty()) {
      a.v = a.i = 0;
      checkers_->sent[k].push_back({0, 0});
      return;
    }
    a.offset = a.sample - (queue.back().index - a.lead);
    a.started = true;
  }
  const int64_t wanted = a.sample - a.offset;
  while (!queue.empty() && queue.front().index < wanted) queue.pop_front();
  if (queue.empty() || queue.front().index != wanted) {
    ++a.underruns;
    a.v = a.i = 0;
    checkers_->sent[k].push_back({0, 0});
    return;
  }
  const rfg::PlantSample& s = queue.front();
  a.v = s.v;
  a.i = s.i;
  checkers_->sent[k].push_back({s.v, s.i});
  if (checkers_->sent[k].size() > 4096) checkers_->sent[k].pop_front();
  forward_sum_[k] += s.truth.forward[1];
  reflected_sum_[k] += s.truth.reflected[1];
  ++truth_samples_[k];
  if (s.truth.arc) period_arc_[k] = true;
  ArcProbe& probe = arc_[k];
  if (s.truth.arc && probe.armed && probe.arc_pin_ps < 0) {
    probe.arc_pin_ps = now_ps_;
    if (probe.zero_run >= 64) probe.blank_ps = now_ps_;
  }

  // time a burst from the first arcing sample that carries its current
  const bool current = s.truth.arc && s.truth.driven && s.truth.rail > 0.0;
  if (current && probe.armed && probe.burst_first_sample >= 0 && probe.burst_current_ps < 0 &&
      s.index >= probe.burst_first_sample) {
    probe.burst_current_ps = now_ps_;
    probe.burst_rail = s.truth.rail;
    ++probe.bursts;
    if (probe.burst_last_ps - now_ps_ > probe.worst_burst_ps) {
      probe.worst_burst_ps = probe.burst_last_ps - now_ps_;
      probe.worst_burst_rail = probe.burst_rail;
    }
  }
  queue.pop_front();
}

void Bench::adc_edge(int k) {
  AdcLink& a = adc_[k];

  // give the lane model the samples it needs for the next edge, then drive the levels it takes
  const int64_t edge = a.tick;
  while (a.lvds.next_bit() <= edge + 2) {
    next_adc_sample(k);
    a.lvds.push_frame(a.v, a.i, a.corrupt_samples > 0);
    if (a.corrupt_samples > 0) --a.corrupt_samples;
  }
  const unsigned levels = a.lvds.sample(edge, lane_taps(k));
  top_->adc_data = (top_->adc_data & ~(0xfu << (4 * k))) | ((levels & 0xfu) << (4 * k));
  top_->adc_frame = (levels >> kAdcFrameLane & 1u) ? (top_->adc_frame | (1u << k)) : (top_->adc_frame & ~(1u << k));
}

// DELAYF taps of ADC k's lanes, V bits 11..6 first and the frame lane last
std::array<int, kAdcLanes> Bench::lane_taps(int k) const {
  std::array<int, kAdcLanes> lanes{};
  for (int l = 0; l < kAdcLanes; ++l) lanes[l] = *lane_tap_[5 * k + l];
  return lanes;
}

// The four ADCs share SCLK, MOSI and MISO and each has its own chip select
void Bench::serve_adc_spi() {
  bool miso = false;
  for (int k = 0; k < 4; ++k) {
    const bool cs_n = top_->adc_spi_cs_n >> k & 1u;
    adc_[k].lvds.spi(cs_n, top_->adc_spi_sclk, top_->adc_spi_mosi, now_ps_);
    if (!cs_n) miso |= adc_[k].lvds.miso(now_ps_);
  }
  top_->adc_spi_miso = miso;
}

// ---------------------------------------------------------------------------
// Drive pins into the plant
// ---------------------------------------------------------------------------

void Bench::take_slot() {
  const unsigned drive = top_->drv & top_->drv_en;
  const unsigned oe = pwm_oe();
  const unsigned high = top_->pwm_hi & oe;
  const unsigned low = top_->pwm_lo & oe;
  for (int k = 0; k < 4; ++k) {
    slot_drive_[k] = (slot_drive_[k] << 1) | ((drive >> k) & 1u);
    slot_high_[k] = (slot_high_[k] << 1) | ((high >> k) & 1u);
    slot_low_[k] = (slot_low_[k] << 1) | ((low >> k) & 1u);

    // A slot driven from a rail at or below 0 V moves no current, so it is counted apart and
    // not as drive into the arc.
    ArcProbe& probe = arc_[k];
    const bool driven = (drive >> k) & 1u;
    const bool live = driven && plants_[k]->rail() > 0.0;
    const int64_t end = now_ps_ + static_cast<int64_t>(kSlotPs);
    if (driven) probe.last_drive_ps = end;
    if (driven && !live && probe.arc_pin_ps >= 0) ++probe.dead_slots;
    if (live) {
      if (probe.armed && probe.blank_ps >= 0) {
        if (!probe.in_burst) {
          const auto& queue = plants_[k]->samples();
          probe.in_burst = true;
          probe.burst_first_sample = queue.empty() ? 0 : queue.back().index + 1;
          probe.burst_current_ps = -1;
        }
        probe.burst_last_ps = end;
        ++probe.live_slots;
        if (probe.burst_current_ps >= 0 && end - probe.burst_current_ps > probe.worst_burst_ps) {
          probe.worst_burst_ps = end - probe.burst_current_ps;
          probe.worst_burst_rail = probe.burst_rail;
        }
      }
      probe.last_live_ps = end;
      probe.zero_run = 0;
    } else if (++probe.zero_run >= 64) {
      probe.in_burst = false;
      // a drive already off when the arc reached the pins is blanked from that instant
      if (probe.arc_pin_ps >= 0 && probe.blank_ps < 0)
        probe.blank_ps = std::max(probe.last_live_ps, probe.arc_pin_ps);
    }
  }
  if (++slot_count_ == 7) {
    for (int k = 0; k < 4; ++k) {
      plants_[k]->step(slot_drive_[k] & 0x7f, slot_high_[k] & 0x7f, slot_low_[k] & 0x7f);

      // keep a stopped ADC's backlog short
      auto& queue = plants_[k]->samples();
      while (queue.size() > 4096) queue.pop_front();
    }
    slot_count_ = 0;
  }
  if (++period_slot_ == 1140) {
    period_slot_ = 0;
    close_period();
  }
}

void Bench::close_period() {
  for (int k = 0; k < 4; ++k) {
    PeriodRecord record;
    record.time_us = now_us();
    record.forward_w = truth_samples_[k] ? forward_sum_[k] / truth_samples_[k] : 0.0;
    record.reflected_w = truth_samples_[k] ? reflected_sum_[k] / truth_samples_[k] : 0.0;
    record.arc = period_arc_[k];
    record.blanked = period_blank_[k];
    periods_[k].push_back(record);
    forward_sum_[k] = reflected_sum_[k] = 0.0;
    truth_samples_[k] = 0;
    period_arc_[k] = period_blank_[k] = false;
  }
}

// ---------------------------------------------------------------------------
// SRAM and configuration flash
// ---------------------------------------------------------------------------

// The SRAM takes one model cycle after each rising edge of clk_sram (eth ticks 0 mod 10 while
// the Ethernet PLL runs), from the first rst_sram on, because the pin registers start at zero and
// would look like a write.
// The flash is served on each rising edge of clk_eth (eth ticks 0 mod 8).
void Bench::serve_memories(int64_t eth_index) {
  Vrfg_top___024root* r = top_->rootp;
  if (eth_index % 10 == 0 && pll_running_) {
    if (r->FIXED(rst_sram)) sram_started_ = true;
    if (sram_started_) {
      tb::ZbtSram::Pins pins;
      pins.addr = top_->sram_a;
      pins.cen_n = top_->sram_cen_n;
      pins.we_n = top_->sram_we_n;
      pins.adv_ld_n = top_->sram_adv_ld_n;
      pins.oe_n = top_->sram_oe_n;
      pins.cke_n = top_->sram_cke_n;
      pins.zz = top_->sram_zz;
      pins.bw_n = top_->sram_bw_n;
      pins.dq_drive = r->rfg_top__DOT__sram_float == 0;
      pins.dq = r->rfg_top__DOT__sram_launch;
      sram_.cycle(pins);
      top_->sram_dq = sram_.capture();
      auto& count = counts_["SRAM pins"];
      ++count.compared;
      while (sram_errors_seen_ < sram_.errors()) {
        const auto& messages = sram_.messages();
        if (sram_errors_seen_ < static_cast<int>(messages.size()))
          std::printf("  SRAM pins: %s\n", messages[sram_errors_seen_].c_str());
        ++sram_errors_seen_;
        ++count.mismatches;
      }
    }
  }
  if (eth_index % 8 == 0)
    top_->flash_miso = flash_.step(now_ps_, top_->flash_cs_n, r->rfg_top__DOT__flash_clock__DOT__MCLK,
                                   top_->flash_mosi);
}

// ---------------------------------------------------------------------------
// Register access through the RGMII pins
// ---------------------------------------------------------------------------

bool Bench::domain_rst(int domain) const {
  Vrfg_top___024root* r = top_->rootp;
  switch (domain) {
    case 1: return r->FIXED(rst_osc);
    case 2: return r->FIXED(rst_dp);
    case 3: return r->FIXED(rst_loop);
    case 4: return r->FIXED(rst_drv);
    case 5: return r->FIXED(rst_eth);
    default: return false;
  }
}

namespace {

// A lost or refused access shows as a mismatch of the register link
void link_error(std::map<std::string, Counts>& counts, const char* format, ...) {
  char text[256];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  std::printf("  register link: %s\n", text);
  ++counts["register link"].mismatches;
}

constexpr int kOutstanding = 4;            // well inside the engine's window of eight
constexpr int64_t kAnswerLimitPs = 120000000;  // four queued time-outs of 19.4 us and the frames

}  // namespace

void Bench::take_responses() {
  while (rgmii_tx_.pending()) {
    Response response;
    if (!parse_response(rgmii_tx_.pop(), response)) {
      link_error(counts_, "response frame with a bad preamble, FCS or EtherType");
      continue;
    }
    ++counts_["register link"].compared;
    PhyPulse& pulse = phy_pulses_.back();
    if (pulse.rise_ps >= 0 && pulse.first_answer_ps < 0) pulse.first_answer_ps = now_ps_;

    // responses come back in request order, so anything older was lost
    while (!outstanding_.empty() && outstanding_.front().sequence != response.sequence) {
      link_error(counts_, "no response to sequence %u", outstanding_.front().sequence);
      answers_[outstanding_.front().sequence] = Answer{0xFF, 0};
      outstanding_.pop_front();
    }
    if (outstanding_.empty()) {
      link_error(counts_, "response to sequence %u that is not outstanding", response.sequence);
      continue;
    }
    Pending& pending = outstanding_.front();

    // refusals (status 0x01 to 0x06) carry no address, and only READ and WRITE carry one
    const bool refused = response.status >= 0x01 && response.status <= 0x06;
    const bool addressed = pending.opcode == kRead || pending.opcode == kWrite;
    if (response.opcode != (pending.opcode | 0x80) ||
        (addressed && !refused && response.address() != pending.address)) {
      link_error(counts_, "response 0x%02x for 0x%04x answers another request", response.opcode,
                 response.address());
      answers_[pending.sequence] = Answer{0xFF, 0};
      outstanding_.pop_front();
      continue;
    }

    // a trace readout answers in parts of up to eight records
    if (pending.opcode == kTraceRead && response.status == kOk) {
      uint32_t first = 0;
      std::vector<TraceRecord> records;
      if (!response.trace_records(first, records) || response.part != pending.parts_seen) {
        link_error(counts_, "trace readout part %u of sequence %u is malformed", response.part,
                   response.sequence);
        answers_[pending.sequence] = Answer{0xFF, 0};
        outstanding_.pop_front();
        continue;
      }
      auto& kept = trace_records_[pending.sequence];
      kept.insert(kept.end(), records.begin(), records.end());
      if (++pending.parts_seen < pending.parts) continue;
    }
    Answer answer{response.status, response.data()};
    answer.body = response.body;
    answers_[pending.sequence] = answer;
    outstanding_.pop_front();
  }
}

uint16_t Bench::send_request(uint8_t opcode, uint16_t address, uint32_t data) {
  Request request;
  request.opcode = opcode;
  request.address = address;
  request.data = data;
  return send(request);
}

uint16_t Bench::send(Request request) {
  // open a session before the first request
  if (!session_open_ && request.opcode != kOpen) {
    session_open_ = true;
    const Answer open = await(send_request(kOpen, 0, 0));
    if (open.status != kOk) link_error(counts_, "OPEN answered %s", status_name(open.status));
  }

  // keep within the window, and give up on a response that never comes
  while (static_cast<int>(outstanding_.size()) >= kOutstanding) {
    step();
    if (!outstanding_.empty() && now_ps_ > outstanding_.front().deadline_ps) {
      link_error(counts_, "no response to sequence %u", outstanding_.front().sequence);
      answers_[outstanding_.front().sequence] = Answer{0xFF, 0};
      outstanding_.pop_front();
    }
  }

  request.session = 1;
  request.sequence = request.opcode == kOpen ? static_cast<uint16_t>(0x5000 + options_.seed) : ++sequence_;
  to_phy(build_request(request));
  ++counts_["register link"].transactions;

  Pending pending;
  pending.sequence = request.sequence;
  pending.opcode = request.opcode;
  pending.address = request.address;
  pending.data = request.data;
  pending.parts = request.opcode == kTraceRead ? (request.records + kRecordsPerFrame - 1) / kRecordsPerFrame : 1;
  pending.deadline_ps = now_ps_ + kAnswerLimitPs;
  outstanding_.push_back(pending);
  return request.sequence;
}

Bench::Answer Bench::await(uint16_t sequence) {
  while (!answers_.count(sequence)) {
    step();
    if (!outstanding_.empty() && now_ps_ > outstanding_.front().deadline_ps) {
      link_error(counts_, "no response to sequence %u", outstanding_.front().sequence);
      answers_[outstanding_.front().sequence] = Answer{0xFF, 0};
      outstanding_.pop_front();
    }
  }
  const Answer answer = answers_[sequence];
  answers_.erase(sequence);
  return answer;
}

void Bench::write(uint16_t address, uint32_t data) {
  const Answer answer = await(send_request(kWrite, address, data));
  if (answer.status != kOk && answer.status != 0xFF)
    link_error(counts_, "write 0x%04x answered %s", address, status_name(answer.status));
}

uint32_t Bench::read(uint16_t address) {
  const Answer answer = await(send_request(kRead, address, 0));
  if (answer.status != kOk) {
    if (answer.status != 0xFF) link_error(counts_, "read 0x%04x answered %s", address, status_name(answer.status));
    return 0;
  }
  return answer.data;
}

uint8_t Bench::cal_upload(int output, uint16_t first_index, const std::vector<uint32_t>& values) {
  Request request;
  request.opcode = kCalUpload;
  request.output = static_cast<uint8_t>(output);
  request.first_index = first_index;
  request.values = values;
  return await(send(request)).status;
}

uint8_t Bench::cal_activate(int output) {
  Request request;
  request.opcode = kCalActivate;
  request.output = static_cast<uint8_t>(output);
  return await(send(request)).status;
}

Bench::TraceState Bench::trace_control(uint8_t command, uint16_t depth) {
  Request request;
  request.opcode = kTraceControl;
  request.command = command;
  request.depth = depth;
  const Answer answer = await(send(request));
  TraceState state;
  state.status = answer.status;
  if (answer.status == kOk && answer.body.size() >= 16) {
    Response view;
    view.body = answer.body;
    state.state = answer.body[0];
    state.next = view.field32(4);
    state.trigger = view.field32(8);
    state.stop = view.field32(12);
  }
  return state;
}

uint8_t Bench::trace_read(uint32_t first, int count, std::vector<TraceRecord>& records) {
  Request request;
  request.opcode = kTraceRead;
  request.record = first;
  request.records = static_cast<uint16_t>(count);
  const uint16_t sequence = send(request);
  const Answer answer = await(sequence);
  records = trace_records_[sequence];
  trace_records_.erase(sequence);
  return answer.status;
}

// Write a register whose effect resets the link itself: the answer may be lost with the reset, so
// wait for the reset of the given domain to rise and fall and forget the request. An eth reset
// also pulses the PHY's reset, so its wait covers twice that pulse and lasts until the link is
// back.
bool Bench::write_resetting_link(uint16_t address, uint32_t data, int domain) {
  const uint16_t sequence = send_request(kWrite, address, data);
  bool seen = false;
  int64_t limit = now_ps_ + 20000000;
  if (domain == 5)
    limit += static_cast<int64_t>(2.0 * (1 << kPhyResetLog2) * osc_period_ps()) + kPhyStartPs + kPhyLinkPs;
  while (now_ps_ < limit) {
    step();
    if (domain_rst(domain))
      seen = true;
    else if (seen && (domain != 5 || phy_link()))
      break;
  }
  run_us(2.0);

  // an eth reset ends the session, so the next request opens a new one
  if (domain == 5) {
    session_open_ = false;
    sequence_ = 0;
  }
  for (auto it = outstanding_.begin(); it != outstanding_.end(); ++it)
    if (it->sequence == sequence) {
      outstanding_.erase(it);
      break;
    }
  answers_.erase(sequence);
  return seen && !domain_rst(domain);
}

// Send at once and again on every E_RESET, so the access lands as soon as the domain takes it
Bench::Answer Bench::access_after_reset(uint8_t opcode, uint16_t address, uint32_t data) {
  int refused = 0;
  Answer answer;
  for (;;) {
    answer = await(send_request(opcode, address, data));
    if (answer.status != kResetError || refused == 200) break;
    ++refused;
  }
  std::printf("  register link: 0x%04x %s after %d E_RESET answers\n", address, status_name(answer.status),
              refused);
  if (answer.status != kOk && answer.status != 0xFF)
    link_error(counts_, "access 0x%04x after the reset answered %s", address, status_name(answer.status));
  return answer;
}

void Bench::write_after_reset(uint16_t address, uint32_t data) { access_after_reset(kWrite, address, data); }

uint32_t Bench::read_after_reset(uint16_t address) {
  const Answer answer = access_after_reset(kRead, address, 0);
  return answer.status == kOk ? answer.data : 0;
}

Bench::Answer Bench::access(uint8_t opcode, uint16_t address, uint32_t data) {
  return await(send_request(opcode, address, data));
}

Bench::Answer Bench::read_stopping_reference(uint16_t address, int64_t stop_after_ps, int64_t hold_ps) {
  const uint16_t sequence = send_request(kRead, address, 0);
  const int64_t stop_ps = now_ps_ + stop_after_ps;
  while (now_ps_ < stop_ps && !answers_.count(sequence)) step();
  if (!answers_.count(sequence)) stop_reference(true);
  const Answer answer = await(sequence);
  while (ref_stopped_ && now_ps_ < stop_ps + hold_ps) step();
  stop_reference(false);
  return answer;
}

unsigned Bench::launch_tag(int target) const {
  return (top_->rootp->FIXED(hub__DOT__tag) >> target) & 1u;
}

// ---------------------------------------------------------------------------
// Counts
// ---------------------------------------------------------------------------

long Bench::mismatches() const {
  long total = 0;
  for (const auto& entry : counts_) total += entry.second.mismatches;
  return total;
}

void Bench::print_counts() const {
  std::printf("  %-28s %12s %12s %10s\n", "interface", "cycles", "transactions", "mismatches");
  for (const auto& entry : counts_)
    std::printf("  %-28s %12ld %12ld %10ld\n", entry.first.c_str(), entry.second.compared,
                entry.second.transactions, entry.second.mismatches);
}

}  // namespace rfgtb
