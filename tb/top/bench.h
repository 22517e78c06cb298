// Top-level closed-loop bench
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "adc_lvds.h"
#include "edge_clock.h"
#include "plant.h"
#include "rgmii_host.h"
#include "spi_flash.h"
#include "zbt_sram.h"

class Vrfg_top;

namespace rfgtb {

constexpr double kSlotPs = 1e6 / 569.52;      // one drive slot and one ADC bit
constexpr double kRefTickPs = kSlotPs / 2.0;  // half a reference VCO period
constexpr uint32_t kF0 = 102261126u;
constexpr double kWattsPerLsb = 2e-6;

// PHY reset pulse of the build, 2^PHY_RESET_LOG2 osc cycles, given to rfg_top by tb/top/build.sh
#ifndef PHY_RESET_LOG2
#error "PHY_RESET_LOG2 must be defined with the value of rfg_top's parameter"
#endif
constexpr int kPhyResetLog2 = PHY_RESET_LOG2;
constexpr int64_t kPhyStartPs = 1000000;  // PHY clocks start this long after the reset's release
constexpr int64_t kPhyLinkPs = 1000000;   // link reported this long after the clocks start

// One ADC: bit clock, lane pins and the samples waiting for them
struct AdcLink {
  EdgeClock clock;
  int64_t tick = 0;
  int64_t next_ps = 0;
  bool stopped = false;
  int64_t last_edge_ps = 0;
  int alignment = 0;
  int64_t sample = -1;
  int lead = 24;
  int16_t v = 0, i = 0;
  int corrupt_samples = 0;
  int64_t underruns = 0;
  bool started = false;
  int64_t offset = 0;

  // lanes, SPI port and the DELAYF taps in front of them
  AdcLvds lvds;

  // corner PLL of ADCs 2 and 3, which runs on after the bit clock stops
  double pll_stretch = 1.0;
  double pll_time_ps = 0;
};

// Arc timing of one output
struct ArcProbe {
  bool armed = false;
  int64_t arc_pin_ps = -1;
  int64_t last_drive_ps = -1;
  int64_t last_live_ps = -1;
  int zero_run = 0;
  int64_t blank_ps = -1;

  // bursts of drive after the blank
  bool in_burst = false;
  int64_t burst_first_sample = -1;
  int64_t burst_current_ps = -1;
  int64_t burst_last_ps = -1;
  int bursts = 0;
  double burst_rail = 0.0;
  int64_t worst_burst_ps = 0;
  double worst_burst_rail = 0.0;
  int64_t live_slots = 0;
  int64_t dead_slots = 0;
};

// Converter-period record of one output, from the plant's truth
struct PeriodRecord {
  double time_us;
  double forward_w;
  double reflected_w;
  bool arc;
  bool blanked;
};

// One low period of phy_rst_n and what the PHY did during it. A release that ends before the
// PHY's clocks start is counted as part of the same period.
struct PhyPulse {
  int64_t fall_ps = 0, rise_ps = -1;
  int64_t fall_osc = 0, rise_osc = -1;  // osc rising edges from time zero
  int glitches = 0;
  bool pll_locked_at_rise = false;
  int64_t clock_rises = 0;              // phy_clk125 and rgmii_rxc rising edges while low
  int64_t clock_last_ps = -1, clock_first_ps = -1;  // phy_clk125 edges around the pulse
  int64_t rxc_last_ps = -1, rxc_first_ps = -1;      // rgmii_rxc edges around the pulse
  int frames_lost = 0;
  int64_t first_answer_ps = -1;         // first response frame after the release
};

struct Counts {
  long compared = 0;
  long transactions = 0;
  long mismatches = 0;
};

struct Options {
  uint32_t seed = 1;
  double osc_mhz = 62.0;
  std::array<double, 4> adc_ppm{{-1.5, 1.0, 0.6, -0.8}};
  std::array<double, 4> adc_wander_ns{{4.0, 6.0, 3.0, 5.0}};
  std::array<double, 4> adc_wander_period_us{{180.0, 260.0, 140.0, 320.0}};
  double match_offset = 0.015;
};

struct Checkers;

class Bench {
 public:
  explicit Bench(const Options& options);
  ~Bench();

  // time
  int64_t now_ps() const { return now_ps_; }
  double now_us() const { return static_cast<double>(now_ps_) * 1e-6; }
  void run_us(double us);
  bool run_until(const std::function<bool()>& done, double limit_us);

  // register access through RGMII frames, the only two entry points the tests use
  void write(uint16_t address, uint32_t data);
  uint32_t read(uint16_t address);

  // the same, sent at once after a reset release and again on every E_RESET answer
  void write_after_reset(uint16_t address, uint32_t data);
  uint32_t read_after_reset(uint16_t address);

  // a response's status and data, and the body of a calibration or trace response
  struct Answer {
    uint8_t status = 0;
    uint32_t data = 0;
    std::vector<uint8_t> body;
  };

  // a READ or WRITE whose refusal is returned rather than counted as a link error
  Answer access(uint8_t opcode, uint16_t address, uint32_t data);

  // a READ during which the reference stops stop_after_ps after the request frame is handed to
  // the PHY, unless the answer comes first; it runs again once the answer is in and it has been
  // stopped for hold_ps
  Answer read_stopping_reference(uint16_t address, int64_t stop_after_ps, int64_t hold_ps);

  // tag of the hub's latest launch to a register target (1 dp, 2 loop, 3 drv)
  unsigned launch_tag(int target) const;

  // the calibration and trace requests of the host protocol; each returns the response status
  uint8_t cal_upload(int output, uint16_t first_index, const std::vector<uint32_t>& values);
  uint8_t cal_activate(int output);
  struct TraceState {
    uint8_t status = 0xFF, state = 0;
    uint32_t next = 0, trigger = 0, stop = 0;
  };
  TraceState trace_control(uint8_t command, uint16_t depth);
  uint8_t trace_read(uint32_t first, int count, std::vector<TraceRecord>& records);

  // a write that resets the link it travels on (domain as in domain_in_reset, 5 for eth); true
  // when that reset was seen to rise and fall
  bool write_resetting_link(uint16_t address, uint32_t data, int domain);

  // clocks and pins
  void stop_reference(bool stop);
  void stop_adc(int k, bool stop);
  void corrupt_frame(int k, int samples);

  // plant
  rfg::PlantOutput& plant(int k) { return *plants_[k]; }
  const rfg::PlantConfig& plant_config(int k) const { return plant_configs_[k]; }
  void start_arc(int k, double duration_us);
  ArcProbe& arc_probe(int k) { return arc_[k]; }
  const std::vector<PeriodRecord>& periods(int k) const { return periods_[k]; }

  // pins and internal levels
  unsigned drv_en() const;
  unsigned rail_en() const;
  unsigned pwm_oe() const;
  bool safe_fault() const;
  unsigned lane_fault() const;
  unsigned lane_locked() const;
  int64_t adc_last_edge_ps(int k) const { return adc_[k].last_edge_ps; }
  int64_t ref_last_edge_ps() const { return ref_last_edge_ps_; }
  int64_t adc_underruns(int k) const { return adc_[k].underruns; }
  bool domain_in_reset(int domain) const { return domain_rst(domain); }

  // first transitions of each edge clock start sequence (ADC 0 to 3, drive), counted in osc
  // rising edges from time zero
  struct EdgeStart {
    int64_t stop_rise = -1, reset_fall = -1, stop_fall = -1;
    uint8_t stop = 0, reset = 1;
  };
  const EdgeStart& edge_start(int i) const { return edge_start_[i]; }

  // PHY behind the RGMII pins
  bool phy_rst_n() const { return phy_pin_; }
  bool phy_link() const { return rxc_on_ && now_ps_ >= phy_link_ps_; }
  bool eth_pll_locked() const { return pll_locked_; }
  const std::vector<PhyPulse>& phy_pulses() const { return phy_pulses_; }
  int64_t osc_edges() const { return osc_edges_; }
  double osc_period_ps() const { return 1e6 / options_.osc_mhz; }

  // model comparison
  std::map<std::string, Counts>& counts() { return counts_; }
  long mismatches() const;
  void print_counts() const;

 private:
  // a request sent through the RGMII pins and not yet answered
  struct Pending {
    uint16_t sequence = 0;
    uint8_t opcode = 0;
    uint16_t address = 0;
    uint32_t data = 0;
    int parts = 1;
    int parts_seen = 0;
    int64_t deadline_ps = 0;
  };

  void step();
  uint16_t send_request(uint8_t opcode, uint16_t address, uint32_t data);
  uint16_t send(Request request);
  Answer await(uint16_t sequence);
  Answer access_after_reset(uint8_t opcode, uint16_t address, uint32_t data);
  void take_responses();
  void to_phy(const std::vector<uint8_t>& frame);
  void watch_phy_reset();
  bool domain_rst(int domain) const;
  void take_slot();
  void adc_edge(int k);
  void next_adc_sample(int k);
  void serve_adc_spi();
  void serve_memories(int64_t eth_index);
  std::array<int, kAdcLanes> lane_taps(int k) const;
  void close_period();

  Options options_;
  Vrfg_top* top_ = nullptr;
  std::unique_ptr<Checkers> checkers_;
  int64_t now_ps_ = 0;

  // reference family: ref_clk and the reference PLL outputs on one tick
  EdgeClock ref_;
  int64_t ref_tick_ = 0;
  bool ref_stopped_ = false;
  int64_t ref_stop_ps_ = -1;
  int64_t ref_last_edge_ps_ = 0;

  std::array<AdcLink, 4> adc_;
  std::array<const uint8_t*, 20> lane_tap_{};
  EdgeClock osc_;
  int64_t osc_tick_ = 0;
  EdgeClock eth_;
  int64_t eth_tick_ = 0;
  EdgeClock rxc_;
  int64_t rxc_tick_ = 0;

  // plant and the slots at the drive pins
  std::vector<rfg::PlantConfig> plant_configs_;
  std::array<std::unique_ptr<rfg::PlantOutput>, 4> plants_;
  std::array<unsigned, 4> slot_drive_{}, slot_high_{}, slot_low_{};
  int slot_count_ = 0;
  int64_t period_slot_ = 0;
  std::array<ArcProbe, 4> arc_;
  std::array<std::vector<PeriodRecord>, 4> periods_;
  std::array<double, 4> forward_sum_{}, reflected_sum_{};
  std::array<long, 4> truth_samples_{};
  std::array<bool, 4> period_arc_{}, period_blank_{};

  // host link through the RGMII pins
  FrameSource rgmii_rx_;
  FrameSink rgmii_tx_;
  std::deque<Pending> outstanding_;
  std::array<EdgeStart, 5> edge_start_{};
  int64_t osc_edges_ = 0;
  std::map<uint16_t, Answer> answers_;
  std::map<uint16_t, std::vector<TraceRecord>> trace_records_;
  uint16_t sequence_ = 0;
  bool session_open_ = false;

  // PHY: reset pin as last seen, its clocks, the Ethernet PLL behind phy_clk125, and the frames
  // the host holds while the link is down
  bool phy_pin_ = false;
  bool phy_on_ = false;
  int64_t phy_start_ps_ = -1;
  bool clock_on_ = false, rxc_on_ = false;
  int64_t clock_start_tick_ = -1, clock_stop_tick_ = -1;
  int64_t phy_link_ps_ = 0;
  bool pll_running_ = false, pll_locked_ = false;
  int64_t clock_last_ps_ = -1, rxc_last_ps_ = -1;
  std::vector<PhyPulse> phy_pulses_{PhyPulse{}};
  std::deque<std::vector<uint8_t>> held_frames_;

  std::map<std::string, Counts> counts_;

  // SRAM and configuration flash behind their pins
  tb::ZbtSram sram_;
  bool sram_started_ = false;
  int sram_errors_seen_ = 0;
  SpiFlash flash_;

 public:
  const tb::ZbtSram& sram() const { return sram_; }
  SpiFlash& flash() { return flash_; }
};

}  // namespace rfgtb
