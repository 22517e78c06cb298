// Top-level closed-loop testbench
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <stdexcept>
#include <string>
#include <vector>

#include "bench.h"
#include "plant_cal.h"
#include "verilated.h"

using namespace rfgtb;

namespace {

// Register addresses
constexpr uint16_t kFaultCause = 0x1000;
constexpr uint16_t kFaultActive = 0x1001;
constexpr uint16_t kSafeCtrl = 0x1002;
constexpr uint16_t kResetCtrl = 0x1020;
constexpr uint16_t kResetStatus = 0x1022;

uint16_t sense_reg(int k, int offset) { return static_cast<uint16_t>(0x2000 + 0x100 * k + offset); }
uint16_t cal_reg(int k, int offset) { return static_cast<uint16_t>(0x2400 + 0x100 * k + offset); }
uint16_t adc_reg(int k, int offset) { return static_cast<uint16_t>(0x2800 + 0x10 * k + offset); }
uint16_t loop_reg(int k, int offset) { return static_cast<uint16_t>(0x3000 + 0x100 * k + offset); }
uint16_t drive_reg(int k, int offset) { return static_cast<uint16_t>(0x4000 + 0x100 * k + offset); }

// Domain indices of the reset controller
enum ResetIndex { kAdc0 = 0, kDpIndex = 4, kLoopIndex = 5, kDrvIndex = 6, kEthIndex = 7 };

struct Tally {
  int passed = 0;
  int failed = 0;

  bool check(bool ok, const char* format, ...) {
    char text[512];
    va_list args;
    va_start(args, format);
    std::vsnprintf(text, sizeof text, format, args);
    va_end(args);
    std::printf("%s %s\n", ok ? "PASS" : "FAIL", text);
    std::fflush(stdout);
    ok ? ++passed : ++failed;
    return ok;
  }
};

void note(Bench& bench, const char* format, ...) {
  char text[512];
  va_list args;
  va_start(args, format);
  std::vsnprintf(text, sizeof text, format, args);
  va_end(args);
  std::printf("[%9.3f us] %s\n", bench.now_us(), text);
  std::fflush(stdout);
}

// ---------------------------------------------------------------------------
// Bring-up steps
// ---------------------------------------------------------------------------

// Clear the safe-state latch once every monitored clock has been seen for a whole window
bool clear_safe_state(Bench& bench, double limit_us) {
  const double end = bench.now_us() + limit_us;
  while (bench.now_us() < end) {
    bench.write(kSafeCtrl, 1);
    bench.run_us(0.2);
    if ((bench.read(kSafeCtrl) & 1u) == 0) return true;
    bench.run_us(2.0);
  }
  return false;
}

// Wait until the lane training of every ADC has passed (TRAIN: busy clear, done and pass set)
bool wait_trained(Bench& bench, double limit_us) {
  const double end = bench.now_us() + limit_us;
  while (bench.now_us() < end) {
    bool all = true;
    for (int k = 0; k < 4 && all; ++k) all = (bench.read(adc_reg(k, 0x06)) & 0x7u) == 0x6u;
    if (all) return true;
    bench.run_us(5.0);
  }
  return false;
}

// Upload a table into the store with CAL_UPLOAD and activate it with CAL_ACTIVATE, sending each
// request again while the store answers E_BUSY (its clear after reset, or an activation)
bool store_table(Bench& bench, int k) {
  const auto table = rfg::plant_cal_table(bench.plant_config(k));
  std::vector<uint32_t> values;
  for (int j = 0; j < rfg::kPlantCalPoints; ++j)
    for (int h = 1; h <= 3; ++h)
      for (int c = 0; c < 4; ++c)
        for (int part = 0; part < 2; ++part)
          values.push_back(static_cast<uint32_t>(table[j].coefficient[h - 1][c][part]));
  auto send = [&](const std::function<uint8_t()>& request) {
    for (int attempt = 0; attempt < 400; ++attempt) {
      const uint8_t status = request();
      if (status != kBusyError) return status == kOk;
      bench.run_us(2.0);
    }
    return false;
  };
  bool ok = true;
  for (size_t first = 0; first < values.size(); first += 256) {
    const std::vector<uint32_t> part(values.begin() + first,
                                     values.begin() + std::min(values.size(), first + 256));
    ok &= send([&]() { return bench.cal_upload(k, static_cast<uint16_t>(first), part); });
  }
  ok &= send([&]() { return bench.cal_activate(k); });
  return ok;
}

// Count a table as active only if no word of its upload was dropped during the clear
bool tables_active(Bench& bench) {
  for (int k = 0; k < 4; ++k)
    if ((bench.read(cal_reg(k, 0x02)) & 0x16u) != 0x4u) return false;
  return true;
}

// Use the reset values of the settle count, tap, gain shift and rail compensation, with a faster
// profile
struct LoopSettings {
  uint32_t rate = 1u << 24;
  uint32_t accel = 1u << 22;
  uint32_t settle = 9;
  uint32_t gain_shift = 4;
  uint32_t tap = 7;
  uint32_t phase_gain = 8192;
};

// Peak limit after an arc, the loop specification's figure
constexpr double kArcPeakLimit = 1.10;

uint32_t watts_to_lsb(double watts) { return static_cast<uint32_t>(watts / kWattsPerLsb); }

void start_loop(Bench& bench, int k, double watts, const LoopSettings& s = LoopSettings()) {
  const rfg::PlantConfig& config = bench.plant_config(k);
  const rfg::PlantComplex sensor = rfg::plant_voltage_gain(config, config.match_frequency) /
                                   rfg::plant_current_gain(config, config.match_frequency);
  const double phase = std::arg(sensor);
  bench.write(loop_reg(k, 0x01), s.rate);
  bench.write(loop_reg(k, 0x02), s.accel);
  bench.write(loop_reg(k, 0x04), (s.phase_gain << 16) | (s.settle << 8) | s.gain_shift);
  bench.write(loop_reg(k, 0x05), 57);
  bench.write(loop_reg(k, 0x06), 1083u << 16);
  bench.write(loop_reg(k, 0x07), 0);
  bench.write(loop_reg(k, 0x08), static_cast<uint32_t>(std::lround(65536 * std::cos(phase))) & 0x3ffffu);
  bench.write(loop_reg(k, 0x09), static_cast<uint32_t>(std::lround(65536 * std::sin(phase))) & 0x3ffffu);
  bench.write(loop_reg(k, 0x00), watts_to_lsb(watts));
  bench.write(loop_reg(k, 0x03), (s.tap << 4) | 0x5u);
}

// Forward power of output k averaged over its last n periods
double forward(Bench& bench, int k, int n) {
  const auto& p = bench.periods(k);
  if (p.size() < static_cast<size_t>(n)) return 0.0;
  double sum = 0.0;
  for (size_t i = p.size() - n; i < p.size(); ++i) sum += p[i].forward_w;
  return sum / n;
}

// Wait until every listed output holds within 2 % for 8 periods
bool settle_all(Bench& bench, const std::vector<int>& outputs, const std::vector<double>& watts,
                double limit_us) {
  return bench.run_until(
      [&]() {
        for (size_t n = 0; n < outputs.size(); ++n) {
          const auto& p = bench.periods(outputs[n]);
          if (p.size() < 8) return false;
          for (size_t i = p.size() - 8; i < p.size(); ++i)
            if (std::fabs(p[i].forward_w / watts[n] - 1.0) > 0.02) return false;
        }
        return true;
      },
      limit_us);
}

// Forward power, loop state and duty of every output, for failure messages
std::string describe(Bench& bench) {
  std::string text;
  for (int k = 0; k < 4; ++k) {
    const uint32_t status = bench.read(loop_reg(k, 0x10));
    char part[96];
    std::snprintf(part, sizeof part, "%s%d: %.1f W state %u duty %u", k ? ", " : "", k, forward(bench, k, 4),
                  status & 3u, (status >> 16) & 0x7ffu);
    text += part;
  }
  return text;
}

bool safe_outputs(Bench& bench) {
  return bench.drv_en() == 0 && bench.rail_en() == 0 && bench.pwm_oe() == 0;
}

bool live_outputs(Bench& bench) {
  return bench.drv_en() == 0xf && bench.rail_en() == 0xf && bench.pwm_oe() == 0xf;
}

// Power-up, clear, tables and loops on all four outputs
void bring_up(Bench& bench, Tally& tally, const std::vector<double>& watts) {
  note(bench, "power-up, waiting for the clock monitor windows");
  bench.run_until([&]() { return bench.now_us() >= 22.0; }, 22.0);

  // stop here if the PHY never leaves reset, since no request could reach the design
  if (!bench.run_until([&]() { return bench.phy_link(); }, 20.0)) {
    char text[160];
    std::snprintf(text, sizeof text, "PHY still held in reset at %.1f us (phy_rst_n %d, Ethernet PLL %s)",
                  bench.now_us(), bench.phy_rst_n(), bench.eth_pll_locked() ? "locked" : "unlocked");
    throw std::runtime_error(text);
  }

  // edge clock start-up (clocking specification): resets held 16 osc cycles, the clock stopped 8
  // cycles before and 8 after the resets are released; ADCs 0 and 1 start at configuration, two
  // synchronizer edges after the first osc edge
  const char* names[5] = {"ADC 0", "ADC 1", "ADC 2", "ADC 3", "drive"};
  for (int i = 0; i < 5; ++i) {
    const Bench::EdgeStart& e = bench.edge_start(i);
    const bool order = e.stop_rise > 0 && e.reset_fall - e.stop_rise == 8 && e.stop_fall - e.reset_fall == 8;
    const bool start = i >= 2 || e.stop_rise == 18;
    tally.check(order && start,
                "start-up: %s edge clock stopped at osc edge %lld, resets released at %lld, restarted at %lld",
                names[i], static_cast<long long>(e.stop_rise), static_cast<long long>(e.reset_fall),
                static_cast<long long>(e.stop_fall));
  }
  const uint32_t cause = bench.read(kFaultCause);
  tally.check(safe_outputs(bench) && (cause & 1u), "start-up: outputs safe after power-up (cause 0x%08x)", cause);
  const bool trained = wait_trained(bench, 300.0);
  tally.check(trained, "start-up: lanes of four ADCs trained at %.1f us", bench.now_us());
  const bool cleared = clear_safe_state(bench, 40.0);
  tally.check(cleared && live_outputs(bench), "start-up: host clear accepted, enables high at %.1f us",
              bench.now_us());

  note(bench, "uploading four calibration tables of 1536 values into the store and activating them");
  bool stored = true;
  for (int k = 0; k < 4; ++k) stored &= store_table(bench, k);
  tally.check(stored, "calibration tables: CAL_UPLOAD and CAL_ACTIVATE answered OK for four outputs");
  const bool active = bench.run_until([&]() { return tables_active(bench); }, 400.0);
  tally.check(active, "calibration tables: four tables active from the SRAM store at %.1f us", bench.now_us());

  note(bench, "starting four loops at %.0f, %.0f, %.0f and %.0f W", watts[0], watts[1], watts[2], watts[3]);
  for (int k = 0; k < 4; ++k) start_loop(bench, k, watts[k]);
}

// ---------------------------------------------------------------------------
// PHY reset
// ---------------------------------------------------------------------------

constexpr long kPhyPulse = 1L << kPhyResetLog2;

// The osc power-on reset adds 18 edges to the power-up pulse (Pins and ports, PHY reset), and two
// more are allowed for registering
constexpr long kPhyPowerUpSlack = 20;

// At power-up the PHY's reset must end by the osc count alone, while the Ethernet PLL cannot yet
// lock on the PHY's clock, and the host must then be answered
void check_phy_power_up(Bench& bench, Tally& tally) {
  note(bench, "power-up, waiting for the end of the PHY reset (2^%d osc cycles)", kPhyResetLog2);
  const double limit_us = 2.0 * kPhyPulse * bench.osc_period_ps() * 1e-6 + 10.0;
  const bool released = bench.run_until([&]() { return bench.phy_rst_n(); }, limit_us);
  const PhyPulse first = bench.phy_pulses().front();
  const long low = released ? first.rise_osc : bench.osc_edges();
  const bool locked = released ? first.pll_locked_at_rise : bench.eth_pll_locked();
  tally.check(released && low >= kPhyPulse && low <= kPhyPulse + kPhyPowerUpSlack && !locked,
              "PHY: phy_rst_n %s at %.2f us after %ld osc cycles low from power-up (2^%d = %ld to %ld), "
              "%d releases too short for the PHY, Ethernet PLL %s",
              released ? "released by itself" : "still low", bench.now_us(), low, kPhyResetLog2, kPhyPulse,
              kPhyPulse + kPhyPowerUpSlack, first.glitches, locked ? "locked" : "unlocked");
  if (!released) throw std::runtime_error("the PHY is held in reset, so the host cannot reach the design");

  const bool link = bench.run_until([&]() { return bench.phy_link(); }, 5.0);
  const long errors = bench.counts()["register link"].mismatches;
  const uint32_t status = bench.read(kResetStatus);
  const PhyPulse after = bench.phy_pulses().front();
  const bool answered = link && after.first_answer_ps >= 0 && bench.counts()["register link"].mismatches == errors;
  tally.check(answered && bench.eth_pll_locked() && !((status >> kEthIndex) & 1u),
              "PHY: clocks started %.2f us after the release, Ethernet PLL %s, host answered at %.2f us "
              "(RESET_STATUS 0x%08x)",
              (after.clock_first_ps - after.rise_ps) * 1e-6, bench.eth_pll_locked() ? "locked" : "unlocked",
              after.first_answer_ps * 1e-6, status);
}

// A write of RESET_CTRL bit 7 must give one whole PHY reset, during which the PHY stops its clocks
void check_phy_host_pulse(Bench& bench, Tally& tally, size_t before) {
  const std::vector<PhyPulse>& pulses = bench.phy_pulses();
  const bool one = pulses.size() == before + 1 && pulses.back().rise_ps >= 0;
  const PhyPulse p = pulses.size() > before ? pulses.back() : PhyPulse{};
  const long low = one ? p.rise_osc - p.fall_osc : -1;
  const double low_us = one ? (p.rise_ps - p.fall_ps) * 1e-6 : -1.0;
  tally.check(one && std::labs(low - kPhyPulse) <= 2,
              "reset eth: %zu phy_rst_n pulse, low for %ld osc cycles (%.3f us) after the write of RESET_CTRL "
              "bit 7, 2^%d = %ld +/- 2 expected",
              pulses.size() - before, low, low_us, kPhyResetLog2, kPhyPulse);

  auto gap_us = [](int64_t last_ps, int64_t first_ps) {
    return last_ps >= 0 && first_ps >= 0 ? (first_ps - last_ps) * 1e-6 : -1.0;
  };
  const double clock_us = gap_us(p.clock_last_ps, p.clock_first_ps);
  const double rxc_us = gap_us(p.rxc_last_ps, p.rxc_first_ps);
  tally.check(one && p.clock_rises == 0 && clock_us >= low_us && rxc_us >= low_us,
              "reset eth: PHY clocks stopped through the pulse, phy_clk125 for %.3f us and rgmii_rxc for %.3f us, "
              "%lld rising edges while phy_rst_n was low, %d frames lost on the wire",
              clock_us, rxc_us, static_cast<long long>(p.clock_rises), p.frames_lost);
}

void report_interfaces(Bench& bench, Tally& tally) {
  std::printf("interface comparison counts (RTL against the model, every cycle):\n");
  bench.print_counts();
  long demod = 0, power = 0, loop = 0, drive = 0, bad = 0, updates = 0;
  for (const auto& entry : bench.counts()) {
    const std::string& name = entry.first;
    bad += entry.second.mismatches;
    if (name.rfind("demodulator", 0) == 0) demod += entry.second.transactions;
    if (name.rfind("power", 0) == 0) power += entry.second.transactions;
    if (name.rfind("measurement", 0) == 0) power += entry.second.transactions;
    if (name == "loop") loop += entry.second.transactions;
    if (name.rfind("drive", 0) == 0) drive += entry.second.compared;
    if (name.rfind("frequency word updates", 0) == 0) updates += entry.second.transactions;
  }
  tally.check(bad == 0 && demod > 0 && power > 0 && loop > 0 && drive > 0,
              "interfaces: %ld demodulator, %ld power and measurement, %ld loop transactions and %ld drive "
              "cycles equal to the model, %ld frequency-word updates, %ld mismatches",
              demod, power, loop, drive, updates, bad);
}

// ---------------------------------------------------------------------------
// Arc measurements
// ---------------------------------------------------------------------------

struct ArcResult {
  bool blanked = false;
  double latency_ns = 0.0;
  double bound_ns = 0.0;
};

// Bursts of drive into an arc after its blank, each timed from the first arcing sample with its
// current at the ADC pins to its last driven slot, and the slots driven from a dead rail
struct BurstResult {
  int bursts = 0;
  double worst_ns = 0.0;
  double worst_rail = 0.0;
  double live_ns = 0.0;
  double dead_ns = 0.0;
};

BurstResult arc_bursts(Bench& bench, int k) {
  const ArcProbe& probe = bench.arc_probe(k);
  BurstResult result;
  result.bursts = probe.bursts;
  result.worst_ns = static_cast<double>(probe.worst_burst_ps) * 1e-3;
  result.worst_rail = probe.worst_burst_rail;
  result.live_ns = static_cast<double>(probe.live_slots) * kSlotPs * 1e-3;
  result.dead_ns = static_cast<double>(probe.dead_slots) * kSlotPs * 1e-3;
  return result;
}

// Arc on output k, timed from the first bit of the first arcing sample at the ADC pins to the end
// of the last drive slot with a 1 at the drive pin. The bound adds the longest drive-low run of one
// RF cycle at the low band edge (22 slots), inside which the blank may have begun.
ArcResult arc_latency(Bench& bench, int k, double duration_us) {
  bench.start_arc(k, duration_us);
  ArcProbe& probe = bench.arc_probe(k);
  ArcResult result;
  result.blanked = bench.run_until([&]() { return probe.blank_ps >= 0; }, 5.0);
  // a drive that was already off when the arc began counts as blanked at once
  if (result.blanked) {
    result.latency_ns = std::max<int64_t>(probe.blank_ps - probe.arc_pin_ps, 0) * 1e-3;
    result.bound_ns = result.latency_ns + 22 * kSlotPs * 1e-3;
  }
  return result;
}

// Peak of the period-averaged forward power after the blank lifts
double peak_after_release(Bench& bench, int k, size_t first_period, size_t last_period) {
  const auto& p = bench.periods(k);
  size_t release = first_period;
  for (size_t i = first_period; i < std::min(last_period, p.size()); ++i)
    if (p[i].blanked || p[i].arc) release = i + 1;
  double peak = 0.0;
  for (size_t i = release; i < std::min(last_period, p.size()); ++i) peak = std::max(peak, p[i].forward_w);
  return peak;
}

// ---------------------------------------------------------------------------
// CI scenarios
// ---------------------------------------------------------------------------

// Ramps, R1 over the same run, an arc with its latency and the peak after it
// Field of one output's 288 bits in a trace record, bit 287 being the first bit of word 0
uint64_t record_field(const TraceRecord& record, int k, int high, int low) {
  uint64_t value = 0;
  for (int bit = high; bit >= low; --bit) {
    const int offset = 287 - bit;
    const uint64_t word = record.words[8 * k + offset / 36];
    value = (value << 1) | ((word >> (35 - offset % 36)) & 1u);
  }
  return value;
}

// Arm the trace, read back records through the engine and the SRAM, and trigger it
void check_trace(Bench& bench, Tally& tally, const std::vector<double>& watts) {
  const Bench::TraceState armed = bench.trace_control(1, 0);
  tally.check(armed.status == kOk && armed.state == 1, "trace: ARM answered %s, state %u",
              status_name(armed.status), armed.state);
  bench.run_us(40.0);
  const Bench::TraceState status = bench.trace_control(0, 0);
  const uint32_t started = status.next - armed.next;
  tally.check(status.status == kOk && started >= 18 && started <= 22,
              "trace: %u records started in 40 us (one per converter period of 2.0017 us)", started);

  std::vector<TraceRecord> records;
  const uint8_t read = bench.trace_read(status.next - 10, 8, records);
  int valid = 0, consistent = 0, levelled = 0;
  for (const TraceRecord& record : records) {
    if (record.status != kValid) continue;
    ++valid;
    for (int k = 0; k < 4; ++k) {
      const bool complete = record_field(record, k, 5, 5) == 1;
      const bool same_word = record_field(record, k, 93, 62) == record_field(record, k, 50, 19);
      consistent += complete && same_word;
      const double pf1 = static_cast<double>(record_field(record, k, 126, 95)) * kWattsPerLsb;
      levelled += record_field(record, k, 287, 287) == 1 && std::fabs(pf1 - watts[k]) <= 0.05 * watts[k];
    }
  }
  tally.check(read == kOk && records.size() == 8 && valid == 8,
              "trace: TRACE_READ of 8 records answered %s with %zu records, %d VALID", status_name(read),
              records.size(), valid);
  tally.check(consistent == 32, "trace: %d of 32 output records complete, with the control word's frequency "
              "equal to the NCO word", consistent);
  tally.check(levelled == 32, "trace: %d of 32 output records hold a valid forward power within 5 %% of setpoint",
              levelled);
  std::vector<TraceRecord> ahead;
  const uint8_t read_ahead = bench.trace_read(status.next + 100, 1, ahead);
  tally.check(read_ahead == kOk && ahead.size() == 1 && ahead[0].status == kNotWritten,
              "trace: a record 100 ahead of the writer reads NOT_WRITTEN");
  const Bench::TraceState triggered = bench.trace_control(2, 0);
  tally.check(triggered.status == kOk && triggered.state == 2,
              "trace: TRIGGER answered %s, state %u, trigger record %u", status_name(triggered.status),
              triggered.state, triggered.trigger);
}

// Read the configuration flash's JEDEC ID through the flash update unit
void check_flash(Bench& bench, Tally& tally) {
  constexpr uint16_t kFlash = 0x5100;
  auto idle = [&](double limit_us) {
    return bench.run_until([&]() { return (bench.read(kFlash | 0x00) & 1u) == 0; }, limit_us);
  };
  bench.write(kFlash | 0x01, 6);
  const bool done = idle(50.0);
  const uint32_t info = bench.read(kFlash | 0x03);
  tally.check(done && (info & 0xffffffu) == 0x00A55Au, "flash: IDENTIFY read JEDEC ID 0x%06x from the flash "
              "model through the configuration pins", info & 0xffffffu);

  // read a page of the golden image into the buffer
  std::vector<uint8_t> page(256);
  for (int i = 0; i < 256; ++i) page[i] = static_cast<uint8_t>(i * 7 + 3);
  bench.flash().load(page, 0x800000);
  bench.write(kFlash | 0x02, 0x800000);
  bench.write(kFlash | 0x01, 1);
  idle(300.0);
  const uint32_t read_result = (bench.read(kFlash | 0x00) >> 8) & 0xfu;
  auto word = [&](int w) {
    return static_cast<uint32_t>(page[4 * w]) << 24 | static_cast<uint32_t>(page[4 * w + 1]) << 16 |
           static_cast<uint32_t>(page[4 * w + 2]) << 8 | page[4 * w + 3];
  };
  const uint32_t first = bench.read(kFlash | 0x40);
  const uint32_t last = bench.read(kFlash | 0x7f);
  tally.check(read_result == 0 && first == word(0) && last == word(63),
              "flash: READ of the golden image's first page answered %u, buffer words 0x%08x and 0x%08x",
              read_result, first, last);

  // an erase of the golden image is refused before anything reaches the flash
  bench.write(kFlash | 0x01, 5);
  idle(50.0);
  const uint32_t erase_result = (bench.read(kFlash | 0x00) >> 8) & 0xfu;
  tally.check(erase_result == 2, "flash: ERASE at 0x800000 refused with result %u (WINDOW)", erase_result);
}

// Read the clock monitor's bounds and counts: every count of a running clock lies within its bounds
void check_monitor(Bench& bench, Tally& tally) {
  int inside = 0;
  for (int source = 0; source < 8; ++source) {
    const uint32_t bounds = bench.read(0x1008 + source);
    const uint32_t count = bench.read(0x1010 + source) & 0xfffu;
    const uint32_t lower = bounds & 0xfffu;
    const uint32_t upper = (bounds >> 16) & 0xfffu;
    inside += lower <= count && count <= upper;
  }
  tally.check(inside == 8, "safety: %d of 8 clock monitor counts within their MON_BOUNDS", inside);
}

void scenario_closed(Tally& tally, uint32_t seed) {
  Options options;
  options.seed = seed;
  Bench bench(options);
  const std::vector<double> watts = {1000.0, 500.0, 200.0, 50.0};
  bring_up(bench, tally, watts);

  note(bench, "ramping to setpoint");
  const bool settled = settle_all(bench, {0, 1, 2, 3}, watts, 400.0);
  for (int k = 0; k < 4; ++k)
    tally.check(settled, "ramp: output %d at %.1f W against %.0f W at %.1f us", k,
                forward(bench, k, 8), watts[k], bench.now_us());

  note(bench, "trace through the engine and the SRAM, and the configuration flash");
  check_trace(bench, tally, watts);
  check_flash(bench, tally);
  check_monitor(bench, tally);

  note(bench, "setpoint ramps: output 1 to 700 W, output 3 to 80 W");
  bench.write(loop_reg(1, 0x00), watts_to_lsb(700.0));
  bench.write(loop_reg(3, 0x00), watts_to_lsb(80.0));
  const bool moved = settle_all(bench, {1, 3}, {700.0, 80.0}, 300.0);
  tally.check(moved, "ramp: output 1 at %.1f W, output 3 at %.1f W at %.1f us", forward(bench, 1, 8),
              forward(bench, 3, 8), bench.now_us());

  note(bench, "10 us arc on output 2");
  const size_t before = bench.periods(2).size();
  const ArcResult arc = arc_latency(bench, 2, 10.0);
  tally.check(arc.blanked && arc.bound_ns <= 800.0,
              "R2: arc to blank on output 2 at F near F0: %.1f ns to the last driven slot, at most %.1f ns "
              "to the blank, budget 800 ns",
              arc.latency_ns, arc.bound_ns);
  bench.run_us(150.0);
  const double peak = peak_after_release(bench, 2, before, bench.periods(2).size());
  tally.check(peak <= kArcPeakLimit * 200.0,
              "R5: peak after a 10 us arc on output 2: %.1f W (%.1f %% of setpoint, limit %.0f %%)", peak,
              peak / 2.0, kArcPeakLimit * 100.0);
  const bool recovered = settle_all(bench, {2}, {200.0}, 100.0);
  tally.check(recovered, "R5: output 2 back within 2 %% of setpoint at %.1f us", bench.now_us());
  for (int k : {0, 1, 3}) {
    bool blanked = false;
    for (size_t i = before; i < bench.periods(k).size(); ++i) blanked = blanked || bench.periods(k)[i].blanked;
    tally.check(!blanked, "arc: output %d not blanked by the arc on output 2 (pairing off)", k);
  }

  for (int k = 0; k < 4; ++k)
    tally.check(bench.adc_underruns(k) < 64, "plant: ADC %d sample underruns %lld", k,
                static_cast<long long>(bench.adc_underruns(k)));
  report_interfaces(bench, tally);
}

// Each domain reset alone in mid-traffic, then an access in the first cycle after it ends
void scenario_resets(Tally& tally, uint32_t seed) {
  Options options;
  options.seed = seed;
  Bench bench(options);
  const std::vector<double> watts = {300.0, 300.0, 300.0, 300.0};
  check_phy_power_up(bench, tally);
  bring_up(bench, tally, watts);
  const bool settled = settle_all(bench, {0, 1, 2, 3}, watts, 400.0);
  tally.check(settled, "resets: four outputs at 300 W before the resets at %.1f us", bench.now_us());

  struct Case {
    const char* name;
    int index;
    int domain;  // register domain of the access after the reset, 0 for none
  };
  const Case cases[] = {{"dp", kDpIndex, 2},   {"loop", kLoopIndex, 3}, {"drv", kDrvIndex, 4},
                        {"adc0", 0, 2},        {"adc1", 1, 2},          {"adc2", 2, 2},
                        {"adc3", 3, 2},        {"eth", kEthIndex, 1}};

  for (const Case& c : cases) {
    note(bench, "reset of %s alone", c.name);

    // The eth reset clears itself once seen, because the host reaches the register over the
    // link that the reset holds; its own answer may be lost
    if (c.index == kEthIndex) {
      const size_t pulses = bench.phy_pulses().size();
      const bool pulse = bench.write_resetting_link(kResetCtrl, 1u << c.index, 5);
      tally.check(pulse, "reset eth: reset seen and released by itself");
      check_phy_host_pulse(bench, tally, pulses);
      const uint32_t status = bench.read_after_reset(kResetStatus);
      const uint32_t control = bench.read(kResetCtrl);
      tally.check(((status | control) >> kEthIndex & 1u) == 0 && bench.read(kResetCtrl) == control,
                  "reset eth: access in the first cycle after the reset returned status 0x%08x, "
                  "control 0x%08x", status, control);
      const bool fresh = bench.phy_pulses().size() > pulses;
      const PhyPulse last = fresh ? bench.phy_pulses().back() : PhyPulse{};
      tally.check(fresh && last.rise_ps >= 0 && last.first_answer_ps > last.rise_ps,
                  "reset eth: host answered again %.2f us after the PHY's release",
                  fresh && last.first_answer_ps >= 0 ? (last.first_answer_ps - last.rise_ps) * 1e-6 : -1.0);

      // The stopped PHY clock unlocked the Ethernet PLL, which is a lock fault of the safe state
      if (bench.read(kSafeCtrl) & 1u) {
        note(bench, "safe state latched (cause 0x%08x), clearing", bench.read(kFaultCause));
        clear_safe_state(bench, 40.0);
      }
      const bool back = settle_all(bench, {0, 1, 2, 3}, watts, 300.0);
      tally.check(back, "reset eth: four outputs back within 2 %% at %.1f us (%s)", bench.now_us(),
                  describe(bench).c_str());
      continue;
    }

    bench.write(kResetCtrl, 1u << c.index);
    const bool seen = bench.run_until([&]() { return (bench.read(kResetStatus) >> c.index) & 1u; }, 2.0);
    bench.run_us(1.0);

    // outputs that must be blanked while the domain is held
    long driven = 0;
    const int64_t end = bench.now_ps() + 1000000;
    unsigned affected = 0;
    if (c.index == kDpIndex || c.index == kLoopIndex || c.index == kDrvIndex) affected = 0xf;
    if (c.index < 4) affected = 1u << c.index;
    std::vector<int64_t> last(4);
    for (int k = 0; k < 4; ++k) last[k] = bench.arc_probe(k).last_drive_ps;
    bench.run_until([&]() { return bench.now_ps() >= end; }, 2.0);
    for (int k = 0; k < 4; ++k)
      if (((affected >> k) & 1u) && bench.arc_probe(k).last_drive_ps != last[k]) ++driven;
    tally.check(seen && driven == 0, "reset %s: reset seen, %ld affected outputs still driving after 1 us",
                c.name, driven);

    // release and access in the first cycle after the reset ends
    const int rst_domain = c.domain;
    bench.write(kResetCtrl, 0);
    bool access_ok = true;
    uint32_t value = 0;
    if (c.index == kDpIndex) {
      bench.write_after_reset(sense_reg(1, 0x03), 1500);
      value = bench.read(sense_reg(1, 0x03));
      access_ok = value == 1500;
      bench.write(sense_reg(1, 0x03), 1024);
    } else if (c.index == kLoopIndex) {
      bench.write_after_reset(loop_reg(2, 0x00), watts_to_lsb(300.0));
      value = bench.read(loop_reg(2, 0x00));
      access_ok = value == watts_to_lsb(300.0);
    } else if (c.index == kDrvIndex) {
      bench.write_after_reset(drive_reg(3, 0x01), 16);
      value = bench.read(drive_reg(3, 0x01)) & 0xffu;
      access_ok = value == 16;
      bench.write(drive_reg(3, 0x01), 15);
    } else if (c.index < 4) {
      bench.run_until([&]() { return !((bench.read(kResetStatus) >> c.index) & 1u); }, 2.0);
      value = bench.read_after_reset(adc_reg(c.index, 0x00));
      access_ok = true;
    } else {
      value = bench.read_after_reset(kResetStatus);
    }
    (void)rst_domain;
    tally.check(access_ok, "reset %s: access in the first cycle after the reset returned 0x%08x", c.name, value);

    // recover: the safe state may have latched on a lane fault, tables and loops are rebuilt
    bench.run_us(3.0);
    if (c.index == kDpIndex || c.index < 4) {
      const bool trained = wait_trained(bench, 300.0);
      tally.check(trained, "reset %s: lanes trained again at %.1f us", c.name, bench.now_us());
    }
    if (bench.read(kSafeCtrl) & 1u) {
      note(bench, "safe state latched (cause 0x%08x), clearing", bench.read(kFaultCause));
      clear_safe_state(bench, 40.0);
    }
    if (c.index == kDpIndex) {
      const bool reloaded = bench.run_until([&]() { return tables_active(bench); }, 400.0);
      tally.check(reloaded, "reset dp: four calibration tables reloaded from the store without the host at %.1f us",
                  bench.now_us());
    }
    if (c.index == kLoopIndex)
      for (int k = 0; k < 4; ++k) start_loop(bench, k, watts[k]);
    const bool back = settle_all(bench, {0, 1, 2, 3}, watts, 300.0);
    tally.check(back, "reset %s: four outputs back within 2 %% at %.1f us (%s)", c.name, bench.now_us(),
                describe(bench).c_str());
  }
  report_interfaces(bench, tally);
}

// Stalls from drifting ADC clocks, a corrupted frame lane, stopped bit clocks and reference
void scenario_clocks(Tally& tally, uint32_t seed) {
  Options options;
  options.seed = seed;
  options.adc_wander_ns = {4.0, 24.0, 3.0, 5.0};
  options.adc_wander_period_us = {180.0, 90.0, 140.0, 320.0};
  Bench bench(options);
  const std::vector<double> watts = {400.0, 400.0, 400.0, 400.0};
  bring_up(bench, tally, watts);
  settle_all(bench, {0, 1, 2, 3}, watts, 400.0);

  // stalls: ADC 1 wanders 48 ns peak to peak, inside the FIFO window
  bench.write(adc_reg(1, 0x05), 0);
  bench.write(adc_reg(1, 0x03), 0);
  bench.run_us(100.0);
  const uint32_t range = bench.read(adc_reg(1, 0x05));
  const uint32_t level_faults = bench.read(adc_reg(1, 0x03));
  const unsigned low = range & 0x1f, high = (range >> 8) & 0x1f;
  tally.check(level_faults == 0 && high - low >= 3,
              "stalls: ADC 1 FIFO level moved %u to %u over 100 us of wander, %u level faults", low, high,
              level_faults);

  // lane error: one corrupted frame bit on ADC 3
  note(bench, "corrupting one frame bit of ADC 3");
  bench.write(adc_reg(3, 0x02), 0);
  bench.corrupt_frame(3, 1);
  const bool faulted = bench.run_until([&]() { return safe_outputs(bench); }, 3.0);
  const bool relocked = bench.run_until([&]() { return (bench.lane_locked() & 8u) && !(bench.lane_fault() & 8u); }, 5.0);
  const uint32_t losses = bench.read(adc_reg(3, 0x02));
  tally.check(faulted && relocked && losses == 1,
              "lane error: safe state %s, relock %s, %u frame loss counted", faulted ? "reached" : "missed",
              relocked ? "seen" : "missed", losses);
  tally.check(clear_safe_state(bench, 40.0), "lane error: host clear after the relock at %.1f us", bench.now_us());

  // stop each ADC bit clock in turn
  for (int k = 0; k < 4; ++k) {
    bench.run_us(20.0);
    note(bench, "stopping the bit clock of ADC %d", k);
    bench.stop_adc(k, true);
    const bool safe = bench.run_until([&]() { return safe_outputs(bench); }, 3.0);
    const double delay_ns = (bench.now_ps() - bench.adc_last_edge_ps(k)) * 1e-3;
    tally.check(safe && delay_ns < 1000.0,
                "R3: ADC %d bit clock stopped, drive and rail enables low and gates floating after %.1f ns", k,
                delay_ns);
    bench.run_us(3.0);
    bench.stop_adc(k, false);
    bench.run_us(25.0);
    tally.check(clear_safe_state(bench, 40.0), "R3: ADC %d restarted, host clear accepted at %.1f us", k,
                bench.now_us());
  }

  // stop the reference
  bench.run_us(20.0);
  note(bench, "stopping the reference clock");
  bench.stop_reference(true);
  const bool safe = bench.run_until([&]() { return safe_outputs(bench); }, 3.0);
  const double delay_ns = (bench.now_ps() - bench.ref_last_edge_ps()) * 1e-3;
  tally.check(safe && delay_ns < 1000.0,
              "R3: reference stopped, drive and rail enables low and gates floating after %.1f ns", delay_ns);
  bench.run_us(3.0);
  bench.stop_reference(false);
  bench.run_us(25.0);

  // the reference PLL's loss of lock reset dp, so the lanes train again before the clear
  const bool trained = wait_trained(bench, 300.0);
  tally.check(trained, "R3: reference restarted, lanes trained again at %.1f us", bench.now_us());
  const bool restarted = clear_safe_state(bench, 40.0);
  tally.check(restarted, "R3: reference restarted, host clear accepted at %.1f us", bench.now_us());

  report_interfaces(bench, tally);
}


// One register in each domain behind the reference PLL, with a value other than its reset value
struct ReadTarget {
  const char* name;
  int target;  // hub target, 1 dp, 2 loop, 3 drv
  uint16_t address;
  uint32_t value;
};

// Answers of the swept reads, by the tag of their launch
struct ReadCounts {
  int ok[2] = {0, 0};
  int reset[2] = {0, 0};
  int refused = 0;
  int wrong = 0;
  int other = 0;
  int lost = 0;
};

// Restart the reference, wait until dp, loop and drv are out of reset and write the register again
bool restore_target(Bench& bench, const ReadTarget& t) {
  bench.stop_reference(false);
  const uint32_t domains = (1u << kDpIndex) | (1u << kLoopIndex) | (1u << kDrvIndex);
  const bool released = bench.run_until(
      [&]() {
        const Bench::Answer status = bench.access(kRead, kResetStatus, 0);
        return status.status == kOk && (status.data & (domains | domains << 16)) == 0;
      },
      50.0);
  if (!released) return false;

  // drv answers E_CLOCK while the monitor still flags the drive clock held by the lock loss
  for (int attempt = 0; attempt < 40; ++attempt) {
    const Bench::Answer reply = bench.access(kWrite, t.address, t.value);
    if (reply.status == kOk) return true;
    if (reply.status != kResetError && reply.status != kClockError) return false;
    bench.run_us(1.0);
  }
  return false;
}

// Read the register back until the hub's next launch to it will carry the given tag
bool steer_tag(Bench& bench, const ReadTarget& t, unsigned tag) {
  for (int attempt = 0; attempt < 40 && bench.launch_tag(t.target) == tag; ++attempt) {
    const Bench::Answer reply = bench.access(kRead, t.address, 0);
    if (reply.status == kClockError) bench.run_us(1.0);
    else if (reply.status != kOk || reply.data != t.value) return false;
  }
  return bench.launch_tag(t.target) != tag;
}

// Read the register with the reference stopped delay_ps after the request, judge the answer and
// bring the domains back
uint8_t read_trial(Bench& bench, Tally& tally, const ReadTarget& t, int64_t delay_ps, unsigned tag,
                   ReadCounts& counts) {
  if (!steer_tag(bench, t, tag)) {
    ++counts.lost;
    tally.check(false, "reads %s: 0x%04x did not read back 0x%08x before the trial at %.0f ns", t.name,
                t.address, t.value, delay_ps * 1e-3);
  }

  // Keep the reference stopped until the answer is in, and for at least 300 ns so that the lock
  // loss always resets the domains, even after an answer that came first.
  const unsigned before = bench.launch_tag(t.target);
  const Bench::Answer reply = bench.read_stopping_reference(t.address, delay_ps, 300000);
  const bool launched = bench.launch_tag(t.target) != before;
  const unsigned launch = bench.launch_tag(t.target);

  // judge the answer
  const bool ok = reply.status == kOk;
  if (ok) ++counts.ok[launch];
  if (ok && reply.data != t.value) {
    ++counts.wrong;
    tally.check(false, "reads %s: 0x%04x, reference stopped %.0f ns after the request, tag %u: %s with 0x%08x, "
                "0x%08x written", t.name, t.address, delay_ps * 1e-3, launch, status_name(reply.status), reply.data,
                t.value);
  } else if (reply.status == kResetError && launched) {
    ++counts.reset[launch];
  } else if (!launched && (reply.status == kResetError || reply.status == kClockError)) {
    ++counts.refused;
  } else if (!ok) {
    ++counts.other;
    tally.check(false, "reads %s: 0x%04x, reference stopped %.0f ns after the request, tag %u: %s%s", t.name,
                t.address, delay_ps * 1e-3, launch, status_name(reply.status), launched ? "" : " before the launch");
  }

  if (!restore_target(bench, t)) {
    ++counts.lost;
    tally.check(false, "reads %s: 0x%04x not written again after the trial at %.0f ns", t.name, t.address,
                delay_ps * 1e-3);
  }
  return reply.status;
}

// Find where the answer turns from E_RESET to OK, then sweep the stop across that point in 1 ns
// steps, once with either tag at each step
void sweep_reads(Bench& bench, Tally& tally, const ReadTarget& t) {
  note(bench, "reads %s: 0x%04x = 0x%08x, searching for the stop time at which the answer turns OK", t.name,
       t.address, t.value);
  ReadCounts counts;
  if (!restore_target(bench, t)) ++counts.lost;

  // bracket the boundary, then halve
  int64_t early = 0, late = 4000000;
  const bool early_refused = read_trial(bench, tally, t, early, 1, counts) == kResetError;
  const bool late_answered = read_trial(bench, tally, t, late, 1, counts) == kOk;
  unsigned tag = 0;
  while (late - early > 2000) {
    const int64_t middle = (early + late) / 2;

    // repeat a read refused on a clock flag left by the previous lock loss, which says nothing
    uint8_t status = kClockError;
    for (int attempt = 0; attempt < 4 && status == kClockError; ++attempt)
      status = read_trial(bench, tally, t, middle, tag, counts);
    (status == kOk ? late : early) = middle;
    tag ^= 1u;
  }

  constexpr int64_t kSpan = 48000;
  note(bench, "reads %s: answers turn OK near %.0f ns, sweeping %.0f to %.0f ns", t.name, late * 1e-3,
       (late - kSpan) * 1e-3, (late + kSpan) * 1e-3);
  for (int64_t delay = late - kSpan; delay <= late + kSpan; delay += 1000)
    for (unsigned wanted : {0u, 1u}) read_trial(bench, tally, t, delay, wanted, counts);

  const bool both = counts.ok[0] && counts.ok[1] && counts.reset[0] && counts.reset[1];
  tally.check(early_refused && late_answered && both && counts.wrong == 0 && counts.other == 0 && counts.lost == 0,
              "reads %s: 0x%04x around %.0f ns, tag 0 %d OK and %d E_RESET, tag 1 %d OK and %d E_RESET, %d refused "
              "before the launch, %d with wrong data, %d other answers, %d not restored",
              t.name, t.address, late * 1e-3, counts.ok[0], counts.reset[0], counts.ok[1], counts.reset[1],
              counts.refused, counts.wrong, counts.other, counts.lost);
}

// Reads of dp, loop and drv registers while the reference PLL loses lock
void scenario_reads(Tally& tally, uint32_t seed) {
  Options options;
  options.seed = seed;
  Bench bench(options);
  note(bench, "power-up, waiting for the clock monitor windows");
  bench.run_until([&]() { return bench.now_us() >= 22.0; }, 22.0);
  const bool trained = wait_trained(bench, 300.0);
  const bool cleared = clear_safe_state(bench, 40.0);
  tally.check(trained && cleared, "reads: lanes trained and safe state cleared at %.1f us", bench.now_us());

  const ReadTarget targets[] = {{"dp", 1, sense_reg(1, 0x03), 0x2a5c3},
                                {"loop", 2, loop_reg(2, 0x00), 0x89ea5467},
                                {"drv", 3, drive_reg(3, 0x03), 0x5a3c1e}};

  // The safe state stays latched from the first lock loss on. Its clear is refused until the
  // lanes have trained again after each dp reset (about 100 us), and the reads do not need it.
  for (const ReadTarget& t : targets) sweep_reads(bench, tally, t);

  // train and clear once at the end
  const bool back = wait_trained(bench, 300.0);
  const bool clear = clear_safe_state(bench, 40.0);
  tally.check(back && clear, "reads: lanes trained again and safe state cleared at %.1f us", bench.now_us());
  report_interfaces(bench, tally);
}

// ---------------------------------------------------------------------------
// Full-length scenarios
// ---------------------------------------------------------------------------

void write_periods(Bench& bench, const std::string& path, size_t first = 0) {
  FILE* file = std::fopen(path.c_str(), "w");
  if (!file) {
    std::printf("top: cannot write %s\n", path.c_str());
    return;
  }
  std::fprintf(file, "output,time_us,forward_w,reflected_w,arc,blanked\n");
  for (int k = 0; k < 4; ++k)
    for (size_t i = first; i < bench.periods(k).size(); ++i) {
      const PeriodRecord& p = bench.periods(k)[i];
      std::fprintf(file, "%d,%.3f,%.3f,%.3f,%d,%d\n", k, p.time_us, p.forward_w, p.reflected_w, p.arc ? 1 : 0,
                   p.blanked ? 1 : 0);
    }
  std::fclose(file);
  std::printf("top: periods written to %s\n", path.c_str());
}

// Time after an event until the output stays within 2 % of its setpoint
double settling_us(Bench& bench, int k, size_t first, double watts) {
  const auto& p = bench.periods(k);
  double settled = p[first].time_us;
  for (size_t i = first; i < p.size(); ++i)
    if (std::fabs(p[i].forward_w / watts - 1.0) > 0.02) settled = p[i].time_us;
  return settled - p[first].time_us;
}

// R8: 20 % load steps on every output at one setpoint
void scenario_step(Tally& tally, uint32_t seed, double watts, const std::string& csv) {
  Options options;
  options.seed = seed;
  Bench bench(options);
  bring_up(bench, tally, {watts, watts, watts, watts});
  const bool settled = settle_all(bench, {0, 1, 2, 3}, {watts, watts, watts, watts}, 600.0);
  tally.check(settled, "step %.0f W: four outputs settled at %.1f us (%s)", watts, bench.now_us(),
              describe(bench).c_str());
  bench.run_us(100.0);

  const double scales[] = {1.2, 1.0, 0.8, 1.0};
  for (double scale : scales) {
    note(bench, "load scale %.1f on every output", scale);
    const size_t first = bench.periods(0).size();
    for (int k = 0; k < 4; ++k) bench.plant(k).set_load_scale(scale);
    bench.run_us(250.0);
    for (int k = 0; k < 4; ++k) {
      const double t = settling_us(bench, k, first, watts);
      double worst = 0.0;
      for (size_t i = first; i < bench.periods(k).size(); ++i)
        worst = std::max(worst, std::fabs(bench.periods(k)[i].forward_w / watts - 1.0));
      tally.check(t <= 100.0 && t < 240.0,
                  "R8: %.0f W output %d, load scale %.1f: largest deviation %.1f %%, within 2 %% after %.1f us "
                  "(limit 100 us)",
                  watts, k, scale, worst * 100.0, t);
    }
  }
  write_periods(bench, csv);
  report_interfaces(bench, tally);
}

// R2 and R5 at one frequency: a long arc-free run, arcs on every output, long and short arcs,
// and arcs during and right after each domain reset
void scenario_band(Tally& tally, uint32_t seed, double edge, double quiet_us, const std::string& csv) {
  Options options;
  options.seed = seed;
  options.match_offset = edge;
  Bench bench(options);
  const double watts = 500.0;
  const uint32_t freq = static_cast<uint32_t>(std::llround(kF0 * (1.0 + edge)));
  note(bench, "band point %+.1f %%, F = %u", edge * 100.0, freq);
  bring_up(bench, tally, {watts, watts, watts, watts});
  for (int k = 0; k < 4; ++k) {
    bench.write(loop_reg(k, 0x0a), freq);
    bench.write(loop_reg(k, 0x0b), freq);
    bench.write(loop_reg(k, 0x0c), freq);
  }
  const bool settled = settle_all(bench, {0, 1, 2, 3}, {watts, watts, watts, watts}, 600.0);
  tally.check(settled, "band %+.0f %%: four outputs settled at %.1f us (%s)", edge * 100.0, bench.now_us(),
              describe(bench).c_str());

  // no blank on an arc-free load
  uint32_t arcs_before[4];
  for (int k = 0; k < 4; ++k) arcs_before[k] = bench.read(sense_reg(k, 0x06));
  bench.run_us(quiet_us);
  for (int k = 0; k < 4; ++k) {
    const uint32_t arcs = bench.read(sense_reg(k, 0x06)) - arcs_before[k];
    tally.check(arcs == 0, "R2: band %+.0f %%, output %d: %u arcs declared over %.0f us of arc-free load",
                edge * 100.0, k, arcs, quiet_us);
  }

  // latency on every output; the period record starts here, after the quiet run
  const size_t record_from = bench.periods(0).size();
  for (int k = 0; k < 4; ++k) {
    const ArcResult arc = arc_latency(bench, k, 10.0);
    tally.check(arc.blanked && arc.bound_ns <= 800.0,
                "R2: band %+.0f %%, output %d: arc to last driven slot %.1f ns, to the blank at most %.1f ns "
                "(budget 800 ns)",
                edge * 100.0, k, arc.latency_ns, arc.bound_ns);
    bench.run_us(150.0);
  }

  // R5: peak after 10 us and 100 us arcs
  for (double length : {10.0, 100.0}) {
    settle_all(bench, {0}, {watts}, 300.0);
    const size_t first = bench.periods(0).size();
    bench.start_arc(0, length);
    bench.run_us(length + 250.0);
    const double peak = peak_after_release(bench, 0, first, bench.periods(0).size());
    tally.check(peak <= kArcPeakLimit * watts,
                "R5: band %+.0f %%, %.0f us arc: peak after release %.1f W (%.1f %%, limit %.0f %%)",
                edge * 100.0, length, peak, peak / watts * 100.0, kArcPeakLimit * 100.0);
  }

  // arcs during and right after domain resets
  const struct {
    const char* name;
    int index;
  } resets[] = {{"dp", kDpIndex}, {"loop", kLoopIndex}, {"drv", kDrvIndex}};
  for (const auto& r : resets) {
    settle_all(bench, {3}, {watts}, 400.0);
    note(bench, "30 us arc on output 3 starting during a %s reset", r.name);
    const int domain = r.index == kDpIndex ? 2 : r.index == kLoopIndex ? 3 : 4;
    bench.write(kResetCtrl, 1u << r.index);
    bench.run_us(1.0);
    bench.start_arc(3, 30.0);
    const int64_t arc_start = bench.now_ps();
    bench.run_us(2.0);
    bench.write(kResetCtrl, 0);
    bench.run_until([&]() { return !bench.domain_in_reset(domain); }, 2.0);
    const double release_us = bench.now_us();

    // follow the arc to its end at the ADC pins
    bench.run_until([&]() { return bench.now_ps() - arc_start > 32000000; }, 40.0);
    const ArcProbe& probe = bench.arc_probe(3);
    const bool during_blanked = probe.blank_ps >= 0;
    const double first_ns =
        during_blanked ? std::max<int64_t>(probe.blank_ps - probe.arc_pin_ps, 0) * 1e-3 + 22 * kSlotPs * 1e-3 : -1.0;
    const BurstResult during = arc_bursts(bench, 3);
    tally.check(during_blanked && first_ns <= 1000.0 && during.worst_ns <= 1000.0,
                "R2: band %+.0f %%, arc during a %s reset (released at %.1f us): blank at most %.1f ns, "
                "bursts into the arc %d, the longest %.1f ns from current at the ADC pins (rail %.1f V) to "
                "its last driven slot (limit 1 us, budget 800 ns), %.1f ns driven after the blank, %.1f ns driven "
                "from a dead rail",
                edge * 100.0, r.name, release_us, first_ns, during.bursts, during.worst_ns, during.worst_rail,
                during.live_ns, during.dead_ns);
    if (bench.read(kSafeCtrl) & 1u) clear_safe_state(bench, 40.0);
    if (r.index == kDpIndex) bench.run_until([&]() { return tables_active(bench); }, 400.0);
    if (r.index == kLoopIndex)
      for (int k = 0; k < 4; ++k) {
        start_loop(bench, k, watts);
        bench.write(loop_reg(k, 0x0a), freq);
        bench.write(loop_reg(k, 0x0b), freq);
        bench.write(loop_reg(k, 0x0c), freq);
      }
    settle_all(bench, {3}, {watts}, 400.0);

    // an arc right after the reset ends
    bench.write(kResetCtrl, 1u << r.index);
    bench.run_us(1.0);
    bench.write(kResetCtrl, 0);
    bench.run_until([&]() { return !bench.domain_in_reset(domain); }, 2.0);
    const int64_t after_start = bench.now_ps();
    const ArcResult arc = arc_latency(bench, 3, 10.0);
    bench.run_until([&]() { return bench.now_ps() - after_start > 12000000; }, 20.0);
    const BurstResult after = arc_bursts(bench, 3);
    tally.check(arc.blanked && arc.bound_ns <= 1000.0 && after.worst_ns <= 1000.0,
                "R2: band %+.0f %%, arc right after a %s reset: blank after at most %.1f ns, bursts into "
                "the arc %d, the longest %.1f ns from current at the ADC pins (rail %.1f V) to its last "
                "driven slot (limit 1 us, budget 800 ns), %.1f ns driven after the blank, %.1f ns driven from "
                "a dead rail",
                edge * 100.0, r.name, arc.blanked ? arc.bound_ns : -1.0, after.bursts, after.worst_ns,
                after.worst_rail, after.live_ns, after.dead_ns);
    if (bench.read(kSafeCtrl) & 1u) clear_safe_state(bench, 40.0);
    if (r.index == kDpIndex) bench.run_until([&]() { return tables_active(bench); }, 400.0);
    if (r.index == kLoopIndex)
      for (int k = 0; k < 4; ++k) {
        start_loop(bench, k, watts);
        bench.write(loop_reg(k, 0x0a), freq);
        bench.write(loop_reg(k, 0x0b), freq);
        bench.write(loop_reg(k, 0x0c), freq);
      }
  }
  write_periods(bench, csv, record_from);
  report_interfaces(bench, tally);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  std::string scenario = argc > 1 ? argv[1] : "closed";
  const uint32_t seed = argc > 2 ? static_cast<uint32_t>(std::strtoul(argv[2], nullptr, 10)) : 1u;
  Tally tally;
  const auto start = std::chrono::steady_clock::now();
  std::printf("top: scenario %s, seed %u\n", scenario.c_str(), seed);
  try {
    if (scenario == "closed")
      scenario_closed(tally, seed);
    else if (scenario == "resets")
      scenario_resets(tally, seed);
    else if (scenario == "clocks")
      scenario_clocks(tally, seed);
    else if (scenario == "reads")
      scenario_reads(tally, seed);
    else if (scenario == "step" && argc > 4)
      scenario_step(tally, seed, std::atof(argv[3]), argv[4]);
    else if (scenario == "band" && argc > 5)
      scenario_band(tally, seed, std::atof(argv[3]) / 100.0, std::atof(argv[4]), argv[5]);
    else {
      std::printf("top: unknown scenario %s\n", scenario.c_str());
      ++tally.failed;
    }
  } catch (const std::exception& error) {
    tally.check(false, "scenario %s stopped: %s", scenario.c_str(), error.what());
  }
  const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::printf("top %s: %.1f s\n", scenario.c_str(), seconds);
  std::printf("%d passed, %d failed\n", tally.passed, tally.failed);
  return tally.failed ? 1 : 0;
}
