// Fixed part
module rfg_fixed #(
    parameter PHY_RESET_LOG2 = 20
) (
    input  [3:0]   clk_adc,
    input          clk_drv,
    input          clk_dp,
    input          clk_loop,
    input          clk_eth,
    input          clk_eth_rx,
    input          clk_sram,
    input          clk_osc,
    input          ref_div,
    input  [3:0]   pll_lock,

    input  [139:0] adc_word,
    output [19:0]  adc_delay_loadn,
    output [19:0]  adc_delay_move,
    output [19:0]  adc_delay_direction,

    output [27:0]  drv_word,
    output [27:0]  pwm_hi_word,
    output [27:0]  pwm_lo_word,
    output [3:0]   pwm_oe,
    output [3:0]   drv_en,
    output [3:0]   rail_en,
    input  [3:0]   rail_fault_n,
    input          interlock_n,

    output         adc_spi_sclk,
    output         adc_spi_mosi,
    output [3:0]   adc_spi_cs_n,
    input          adc_spi_miso,

    input  [7:0]   rx_data,
    input          rx_dv,
    input          rx_er,
    output [7:0]   tx_data,
    output         tx_en,
    output         tx_er,
    output         mdc,
    output         mdio_out,
    output         mdio_oe,
    // Input of the MDIO controller, which is not built yet
    /* verilator lint_off UNUSEDSIGNAL */
    input          mdio_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output         phy_rst_n,

    output [18:0]  sram_addr,
    output [35:0]  sram_wdata,
    output         sram_dq_oe,
    output         sram_we_n,
    output [3:0]   sram_bw_n,
    output         sram_adv_ld_n,
    output         sram_cen_n,
    output         sram_oe_n,
    output         sram_cke_n,
    output         sram_zz,
    input  [35:0]  sram_rdata,

    output         flash_cs_n,
    output         flash_sck,
    output         flash_mosi,
    output         flash_wp_n,
    output         flash_hold_n,
    input          flash_miso,

    // variant boundary, loop domain, registered on this side; the variant part branches the
    // reset once more, so it takes the root and leaves reset with this side
    output         rst_loop_variant,
    output reg [192:0] meas_word_0,
    output reg [192:0] meas_word_1,
    output reg [192:0] meas_word_2,
    output reg [192:0] meas_word_3,
    output reg [3:0]   meas_new,
    output reg [3:0]   blank_loop,
    output reg [3:0]   fault_loop,
    output reg [3:0]   pulse_on_loop,
    input      [3:0]   ctl_strobe,
    input      [43:0]  ctl_word_0,
    input      [43:0]  ctl_word_1,
    input      [43:0]  ctl_word_2,
    input      [43:0]  ctl_word_3,
    input      [31:0]  freq_out_0,
    input      [31:0]  freq_out_1,
    input      [31:0]  freq_out_2,
    input      [31:0]  freq_out_3,
    output reg         loop_reg_req,
    output reg         loop_reg_we,
    output reg [11:0]  loop_reg_addr,
    output reg [31:0]  loop_reg_wdata,
    input      [31:0]  loop_reg_rdata
);

    genvar k;

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    // Hold osc in reset for 16 cycles after configuration. The counter relies on the
    // configuration's zero initial value, which no reset could give it.
    /* verilator lint_off PROCASSINIT */
    reg [4:0] power_on = 5'd0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge clk_osc)
        if (!power_on[4])
            power_on <= power_on + 5'd1;
    wire rst_osc_request = !power_on[4];
    wire rst_osc;
    reset_sync osc_reset (.clk(clk_osc), .arst(rst_osc_request), .rst(rst_osc));

    wire [3:0] rst_req_adc;
    wire       rst_req_dp, rst_req_loop, rst_req_drv, rst_req_eth, rst_req_sram;
    wire [3:0] rst_adc;
    wire       rst_dp, rst_drv, rst_eth, rst_eth_rx, rst_sram;

    generate
        for (k = 0; k < 4; k = k + 1) begin : adc_reset
            reset_sync sync (.clk(clk_adc[k]), .arst(rst_req_adc[k]), .rst(rst_adc[k]));
        end
    endgenerate
    wire rst_dp_root, rst_loop_root, rst_drv_root;
    wire rst_loop;
    assign rst_loop_variant = rst_loop_root;
    reset_sync dp_reset     (.clk(clk_dp),     .arst(rst_req_dp),   .rst(rst_dp_root));
    reset_sync loop_reset   (.clk(clk_loop),   .arst(rst_req_loop), .rst(rst_loop_root));
    reset_sync drv_reset    (.clk(clk_drv),    .arst(rst_req_drv),  .rst(rst_drv_root));

    // Branch the large domains' resets into one flop per unit, so that every branch releases in
    // the same cycle and no reset net spans the die
    wire [3:0] rst_sense, rst_cal, rst_drive;
    reset_branch dp_shell   (.clk(clk_dp),   .rst_root(rst_dp_root),   .rst(rst_dp));
    reset_branch loop_shell (.clk(clk_loop), .rst_root(rst_loop_root), .rst(rst_loop));
    reset_branch drv_shell  (.clk(clk_drv),  .rst_root(rst_drv_root),  .rst(rst_drv));
    generate
        for (k = 0; k < 4; k = k + 1) begin : unit_reset
            reset_branch sense (.clk(clk_dp),  .rst_root(rst_dp_root),  .rst(rst_sense[k]));
            reset_branch cal   (.clk(clk_dp),  .rst_root(rst_dp_root),  .rst(rst_cal[k]));
            reset_branch drive (.clk(clk_drv), .rst_root(rst_drv_root), .rst(rst_drive[k]));
        end
    endgenerate
    reset_sync eth_reset    (.clk(clk_eth),    .arst(rst_req_eth),  .rst(rst_eth));
    reset_sync eth_rx_reset (.clk(clk_eth_rx), .arst(rst_req_eth),  .rst(rst_eth_rx));
    reset_sync sram_reset   (.clk(clk_sram),   .arst(rst_req_sram), .rst(rst_sram));

    // Divide dp and loop for the clock monitor, without reset so that a reset never looks like a
    // stopped clock
    // Start them at zero as the configuration does, so that simulation sees them toggle
    /* verilator lint_off PROCASSINIT */
    reg [2:0] dp_alive = 3'd0;
    reg [2:0] loop_alive = 3'd0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge clk_dp)
        dp_alive <= dp_alive + 3'd1;
    always @(posedge clk_loop)
        loop_alive <= loop_alive + 3'd1;

    // ------------------------------------------------------------------
    // Register buses, one per domain
    // ------------------------------------------------------------------

    wire        dp_reg_req, dp_reg_we, osc_reg_req, osc_reg_we, drv_reg_req, drv_reg_we;
    wire        hub_loop_req, hub_loop_we;
    wire [11:0] dp_reg_addr, osc_reg_addr, drv_reg_addr, hub_loop_addr;
    wire [31:0] dp_reg_wdata, osc_reg_wdata, drv_reg_wdata, hub_loop_wdata;
    reg  [31:0] dp_reg_rdata, drv_reg_rdata, osc_reg_rdata, hub_loop_rdata;

    // ------------------------------------------------------------------
    // ADC receivers and gearboxes
    // ------------------------------------------------------------------

    // Give every unit group its own copy of the bus, so that no register path crosses the die
    wire        adc_reg_req, adc_reg_we;
    wire [11:0] adc_reg_addr;
    wire [31:0] adc_reg_wdata;
    reg_stage adc_bus (
        .clk(clk_dp), .rst(rst_dp),
        .in_req(dp_reg_req), .in_we(dp_reg_we), .in_addr(dp_reg_addr), .in_wdata(dp_reg_wdata),
        .out_req(adc_reg_req), .out_we(adc_reg_we), .out_addr(adc_reg_addr),
        .out_wdata(adc_reg_wdata)
    );

    wire [3:0]  smp_valid, lane_locked, lane_fault, lane_ready, adc_alive;
    wire [47:0] smp_v, smp_i;
    wire [31:0] adc_rdata;

    adc_bank #(.UNIT(8)) adc (
        .clk_adc(clk_adc), .rst_adc(rst_adc), .adc_word(adc_word), .adc_alive_toggle(adc_alive),
        .delay_loadn(adc_delay_loadn), .delay_move(adc_delay_move),
        .delay_direction(adc_delay_direction),
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .smp_valid(smp_valid), .smp_v(smp_v), .smp_i(smp_i),
        .lane_locked(lane_locked), .lane_fault(lane_fault), .lane_ready(lane_ready),
        .reg_req(adc_reg_req), .reg_we(adc_reg_we), .reg_addr(adc_reg_addr),
        .reg_wdata(adc_reg_wdata), .reg_rdata(adc_rdata),
        .adc_spi_sclk(adc_spi_sclk), .adc_spi_mosi(adc_spi_mosi), .adc_spi_cs_n(adc_spi_cs_n),
        .adc_spi_miso(adc_spi_miso)
    );

    // ------------------------------------------------------------------
    // Sensing chain: demodulators, arc detection, calibration and power
    // ------------------------------------------------------------------

    // Arc events and latched arc faults are counted in the sense registers and trigger the trace
    wire [3:0]   arc_event, arc_fault;
    wire [3:0]   primed, arc_blank_req, blank, pulse_off, pulse_off_dp;
    wire [3:0]   freq_load, dm_valid, meas_strobe;
    wire [127:0] freq_dp, freq_cur;
    wire [863:0] dm_data;
    wire [771:0] meas_dp;
    wire [127:0] sense_rdata, cal_rdata;
    wire [31:0]  pairing_rdata;
    wire [3:0]   tbl_we, tbl_activate, tbl_ready, tbl_swapped;
    wire [10:0]  tbl_addr;
    wire [17:0]  tbl_data;

    sync2 #(.W(4)) pulse_to_dp (.clk(clk_dp), .rst(rst_dp), .d(pulse_off), .q(pulse_off_dp));

    arc_pairing pairing (
        .clk(clk_dp), .rst(rst_dp), .blank_req(arc_blank_req), .blank(blank),
        .reg_req(adc_reg_req), .reg_we(adc_reg_we), .reg_addr(adc_reg_addr),
        .reg_wdata(adc_reg_wdata), .reg_rdata(pairing_rdata)
    );

    generate
        for (k = 0; k < 4; k = k + 1) begin : sensing
            wire lane_ok = lane_locked[k] && !lane_fault[k];

            wire        unit_req, unit_we;
            wire [11:0] unit_addr;
            wire [31:0] unit_wdata;
            reg_stage bus (
                .clk(clk_dp), .rst(rst_sense[k]),
                .in_req(dp_reg_req), .in_we(dp_reg_we), .in_addr(dp_reg_addr),
                .in_wdata(dp_reg_wdata),
                .out_req(unit_req), .out_we(unit_we), .out_addr(unit_addr), .out_wdata(unit_wdata)
            );

            sense_output #(.UNIT(k)) sense (
                .clk(clk_dp), .rst(rst_sense[k]),
                .smp_valid(smp_valid[k]), .smp_v(smp_v[12 * k +: 12]), .smp_i(smp_i[12 * k +: 12]),
                .lane_ok(lane_ok),
                .freq_in(freq_dp[32 * k +: 32]), .freq_load(freq_load[k]),
                .freq_cur(freq_cur[32 * k +: 32]),
                .dm_valid(dm_valid[k]), .dm_data(dm_data[216 * k +: 216]), .primed(primed[k]),
                .pulse_off(pulse_off_dp[k]),
                .arc_event(arc_event[k]), .arc_blank_req(arc_blank_req[k]), .blank_in(blank[k]),
                .arc_fault(arc_fault[k]),
                .reg_req(unit_req), .reg_we(unit_we), .reg_addr(unit_addr),
                .reg_wdata(unit_wdata), .reg_rdata(sense_rdata[32 * k +: 32])
            );

            // The per-cycle results are for the trace capture, which is not built yet
            /* verilator lint_off PINCONNECTEMPTY */
            cal_power #(.UNIT(k)) calibration (
                .clk(clk_dp), .rst(rst_cal[k]),
                .dm_valid(dm_valid[k]), .dm_data(dm_data[216 * k +: 216]), .primed(primed[k]),
                .blank(blank[k]), .lane_ok(lane_ok), .freq_cur(freq_cur[32 * k +: 32]),
                .pw_valid(), .pw_pf1(), .pw_pr1(), .pw_pf2(), .pw_pf3(), .pw_zre(), .pw_zim(),
                .meas_strobe(meas_strobe[k]), .meas_word(meas_dp[193 * k +: 193]),
                .reg_req(unit_req), .reg_we(unit_we), .reg_addr(unit_addr),
                .reg_wdata(unit_wdata), .reg_rdata(cal_rdata[32 * k +: 32]),
                .tbl_we(tbl_we[k]), .tbl_addr(tbl_addr), .tbl_data(tbl_data),
                .tbl_activate(tbl_activate[k]), .tbl_ready(tbl_ready[k]),
                .tbl_swapped(tbl_swapped[k])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    // Gather read data in two registered steps
    reg [127:0] output_rdata;
    reg [31:0]  shell_rdata;
    always @(posedge clk_dp or posedge rst_dp)
        if (rst_dp) begin
            output_rdata <= 128'd0;
            shell_rdata <= 32'd0;
            dp_reg_rdata <= 32'd0;
        end else begin
            output_rdata <= sense_rdata | cal_rdata;
            shell_rdata <= adc_rdata | pairing_rdata;
            dp_reg_rdata <= output_rdata[31:0] | output_rdata[63:32] | output_rdata[95:64] |
                            output_rdata[127:96] | shell_rdata;
        end

    // ------------------------------------------------------------------
    // Crossings between dp, loop and drv
    // ------------------------------------------------------------------

    wire [771:0] meas_loop;
    wire [3:0]   meas_arrived, ctl_valid;
    wire [175:0] ctl_drv;
    wire [127:0] freq_out = {freq_out_3, freq_out_2, freq_out_1, freq_out_0};
    wire [175:0] ctl_word = {ctl_word_3, ctl_word_2, ctl_word_1, ctl_word_0};
    wire [3:0]   blank_sync, pulse_on_sync;
    wire [3:0]   fault_sync;
    wire         safe_fault;

    // A word that finds the crossing busy is dropped: the next period brings a newer one
    generate
        for (k = 0; k < 4; k = k + 1) begin : crossing
            /* verilator lint_off PINCONNECTEMPTY */
            hs_word #(.W(193)) measurement (
                .clk_a(clk_dp), .rst_a(rst_cal[k]),
                .a_data(meas_dp[193 * k +: 193]), .a_valid(meas_strobe[k]), .a_ready(),
                .clk_b(clk_loop), .rst_b(rst_loop),
                .b_data(meas_loop[193 * k +: 193]), .b_valid(meas_arrived[k])
            );
            hs_word #(.W(32)) frequency (
                .clk_a(clk_loop), .rst_a(rst_loop),
                .a_data(freq_out[32 * k +: 32]), .a_valid(ctl_strobe[k]), .a_ready(),
                .clk_b(clk_dp), .rst_b(rst_sense[k]),
                .b_data(freq_dp[32 * k +: 32]), .b_valid(freq_load[k])
            );
            hs_word #(.W(44)) control (
                .clk_a(clk_loop), .rst_a(rst_loop),
                .a_data(ctl_word[44 * k +: 44]), .a_valid(ctl_strobe[k]), .a_ready(),
                .clk_b(clk_drv), .rst_b(rst_drive[k]),
                .b_data(ctl_drv[44 * k +: 44]), .b_valid(ctl_valid[k])
            );
            /* verilator lint_on PINCONNECTEMPTY */
        end
    endgenerate

    sync2 #(.W(4)) blank_to_loop (.clk(clk_loop), .rst(rst_loop), .d(blank), .q(blank_sync));
    // Hold the loops while sensing is not live or the drive domain is in reset, so that every
    // interruption ends in a restart through the profile
    wire [3:0] loop_fault = {4{safe_fault | rst_drv}} | lane_fault | ~primed;
    sync2 #(.W(4), .RESET_VALUE(4'hf)) fault_to_loop (.clk(clk_loop), .rst(rst_loop),
                                                     .d(loop_fault), .q(fault_sync));
    sync2 #(.W(4), .RESET_VALUE(0)) pulse_to_loop (.clk(clk_loop), .rst(rst_loop), .d(~pulse_off),
                                                  .q(pulse_on_sync));

    // Register the fixed side of the variant boundary
    always @(posedge clk_loop or posedge rst_loop)
        if (rst_loop) begin
            meas_word_0 <= 193'd0;
            meas_word_1 <= 193'd0;
            meas_word_2 <= 193'd0;
            meas_word_3 <= 193'd0;
            meas_new <= 4'd0;
            blank_loop <= 4'hf;
            fault_loop <= 4'hf;
            pulse_on_loop <= 4'd0;
            loop_reg_req <= 1'b0;
            loop_reg_we <= 1'b0;
            loop_reg_addr <= 12'd0;
            loop_reg_wdata <= 32'd0;
            hub_loop_rdata <= 32'd0;
        end else begin
            meas_word_0 <= meas_loop[192:0];
            meas_word_1 <= meas_loop[385:193];
            meas_word_2 <= meas_loop[578:386];
            meas_word_3 <= meas_loop[771:579];
            meas_new <= meas_arrived;
            blank_loop <= blank_sync;
            fault_loop <= fault_sync;
            pulse_on_loop <= pulse_on_sync;
            loop_reg_req <= hub_loop_req;
            loop_reg_we <= hub_loop_we;
            loop_reg_addr <= hub_loop_addr;
            loop_reg_wdata <= hub_loop_wdata;
            hub_loop_rdata <= loop_reg_rdata;
        end

    // ------------------------------------------------------------------
    // Drives and rail PWM
    // ------------------------------------------------------------------

    wire [127:0] drive_rdata;
    // All drives share clk_drv, so the monitor watches the first one's toggle
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]   drv_alive;
    /* verilator lint_on UNUSEDSIGNAL */

    generate
        for (k = 0; k < 4; k = k + 1) begin : drive
            // Every source of the sensing-live level resets to not live
            wire [3:0] live = {lane_ready[k], !rst_dp, !rst_loop, primed[k]};

            wire        unit_req, unit_we;
            wire [11:0] unit_addr;
            wire [31:0] unit_wdata;
            reg_stage bus (
                .clk(clk_drv), .rst(rst_drive[k]),
                .in_req(drv_reg_req), .in_we(drv_reg_we), .in_addr(drv_reg_addr),
                .in_wdata(drv_reg_wdata),
                .out_req(unit_req), .out_we(unit_we), .out_addr(unit_addr), .out_wdata(unit_wdata)
            );

            drive_output #(.UNIT(k)) output_stage (
                .clk(clk_drv), .rst(rst_drive[k]),
                .ctl_valid(ctl_valid[k]), .ctl_word(ctl_drv[44 * k +: 44]),
                .blank_async(blank[k]), .live_async(live), .fault_async(safe_fault),
                .drv_word(drv_word[7 * k +: 7]), .pwm_hi_word(pwm_hi_word[7 * k +: 7]),
                .pwm_lo_word(pwm_lo_word[7 * k +: 7]),
                .pulse_off(pulse_off[k]), .drv_alive_toggle(drv_alive[k]),
                .reg_req(unit_req), .reg_we(unit_we), .reg_addr(unit_addr),
                .reg_wdata(unit_wdata), .reg_rdata(drive_rdata[32 * k +: 32])
            );
        end
    endgenerate

    always @(posedge clk_drv or posedge rst_drv)
        if (rst_drv)
            drv_reg_rdata <= 32'd0;
        else
            drv_reg_rdata <= drive_rdata[31:0] | drive_rdata[63:32] | drive_rdata[95:64] |
                             drive_rdata[127:96];

    // ------------------------------------------------------------------
    // Clock monitor, safe state and reset controller
    // ------------------------------------------------------------------

    // The crossings use the status of their own targets only
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0]  clock_fail;
    wire [8:0]  domain_in_reset;
    wire        host_eth_reset;
    wire [3:0]  xing_timeout;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0] safety_rdata;

    // Domain order {sram, eth, drv, loop, dp, adc3..adc0}
    wire [8:0] reset_seen = {rst_sram, rst_eth, rst_drv, rst_loop, rst_dp, rst_adc};
    wire [8:0] timeout_reset = {2'b00, xing_timeout[3:1], 4'b0000};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0] timeout_clear;
    /* verilator lint_on UNUSEDSIGNAL */

    safety safe (
        .clk(clk_osc), .rst(rst_osc),
        .ref_div(ref_div), .adc_alive_toggle(adc_alive), .drv_alive_toggle(drv_alive[0]),
        .dp_alive_toggle(dp_alive[2]), .loop_alive_toggle(loop_alive[2]),
        .lane_fault(lane_fault), .rail_fault_n(rail_fault_n), .interlock_n(interlock_n),
        .pll_lock(pll_lock),
        .safe_fault(safe_fault), .drv_en(drv_en), .rail_en(rail_en), .pwm_oe(pwm_oe),
        .clock_fail(clock_fail),
        .timeout_reset(timeout_reset), .timeout_clear(timeout_clear),
        .reset_seen_async(reset_seen),
        .rst_req_adc(rst_req_adc), .rst_req_dp(rst_req_dp), .rst_req_loop(rst_req_loop),
        .rst_req_drv(rst_req_drv), .rst_req_eth(rst_req_eth), .rst_req_sram(rst_req_sram),
        .domain_in_reset(domain_in_reset), .host_eth_reset(host_eth_reset),
        .reg_req(osc_reg_req), .reg_we(osc_reg_we), .reg_addr(osc_reg_addr),
        .reg_wdata(osc_reg_wdata), .reg_rdata(safety_rdata)
    );

    always @(posedge clk_osc or posedge rst_osc)
        if (rst_osc)
            osc_reg_rdata <= 32'd0;
        else
            osc_reg_rdata <= safety_rdata;

    // Engine ports of the calibration store and the trace
    wire        cs_valid, cs_ready, cs_activate;
    wire [1:0]  cs_output;
    wire [10:0] cs_index;
    wire [17:0] cs_value;
    wire [3:0]  cs_busy;
    wire [31:0] cs_status;
    wire        tc_valid, tc_ready, tc_done, tr_valid, tr_ready, rec_valid, rec_ready, rec_header;
    wire [1:0]  tc_command, tc_state, rec_status;
    wire [12:0] tc_depth;
    wire [31:0] tc_next, tc_trigger, tc_stop, tr_first, rec_number;
    wire [6:0]  tr_count;
    wire [35:0] rec_word;

    // ------------------------------------------------------------------
    // Host link: MAC, register and trace engine, flash update and register crossings
    // ------------------------------------------------------------------

    wire        h_valid, h_ready, h_we, r_valid;
    wire [15:0] h_addr;
    wire [31:0] h_wdata, r_rdata;
    wire [3:0]  r_status;

    wire [47:0] mac_address;
    wire        mac_rx_valid, mac_rx_ready, mac_rx_last, mac_tx_valid, mac_tx_ready, mac_tx_last;
    wire [7:0]  mac_rx_byte, mac_tx_byte;
    wire [31:0] mac_rx_accepted, mac_rx_fcs_errors, mac_rx_runts, mac_rx_oversize, mac_rx_errors;
    wire [31:0] mac_rx_dropped, mac_rx_filtered, mac_tx_sent, mac_tx_dropped;

    eth_mac mac (
        .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_eth_rx),
        .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .clk_eth(clk_eth), .rst_eth(rst_eth), .tx_data(tx_data), .tx_en(tx_en), .tx_er(tx_er),
        .mac_address(mac_address),
        .rx_valid(mac_rx_valid), .rx_ready(mac_rx_ready), .rx_byte(mac_rx_byte),
        .rx_last(mac_rx_last),
        .tx_valid(mac_tx_valid), .tx_ready(mac_tx_ready), .tx_byte(mac_tx_byte),
        .tx_last(mac_tx_last),
        .stat_rx_accepted(mac_rx_accepted), .stat_rx_fcs_errors(mac_rx_fcs_errors),
        .stat_rx_runts(mac_rx_runts), .stat_rx_oversize(mac_rx_oversize),
        .stat_rx_errors(mac_rx_errors), .stat_rx_dropped(mac_rx_dropped),
        .stat_rx_filtered(mac_rx_filtered), .stat_tx_sent(mac_tx_sent),
        .stat_tx_dropped(mac_tx_dropped)
    );

    wire        loc_req, loc_we;
    wire [11:0] loc_addr;
    wire [31:0] loc_wdata, loc_rdata;

    host_engine engine (
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .mac_address(mac_address),
        .rx_valid(mac_rx_valid), .rx_ready(mac_rx_ready), .rx_byte(mac_rx_byte),
        .rx_last(mac_rx_last),
        .tx_valid(mac_tx_valid), .tx_ready(mac_tx_ready), .tx_byte(mac_tx_byte),
        .tx_last(mac_tx_last),
        .mac_rx_accepted(mac_rx_accepted), .mac_rx_fcs_errors(mac_rx_fcs_errors),
        .mac_rx_runts(mac_rx_runts), .mac_rx_oversize(mac_rx_oversize),
        .mac_rx_errors(mac_rx_errors), .mac_rx_dropped(mac_rx_dropped),
        .mac_rx_filtered(mac_rx_filtered), .mac_tx_sent(mac_tx_sent),
        .mac_tx_dropped(mac_tx_dropped),
        .h_valid(h_valid), .h_ready(h_ready), .h_we(h_we), .h_addr(h_addr), .h_wdata(h_wdata),
        .r_valid(r_valid), .r_rdata(r_rdata), .r_status(r_status),
        .loc_req(loc_req), .loc_we(loc_we), .loc_addr(loc_addr), .loc_wdata(loc_wdata),
        .loc_rdata(loc_rdata),
        .cs_valid(cs_valid), .cs_ready(cs_ready), .cs_activate(cs_activate),
        .cs_output(cs_output), .cs_index(cs_index), .cs_value(cs_value), .cs_busy(cs_busy),
        .cs_status(cs_status),
        .tc_valid(tc_valid), .tc_ready(tc_ready), .tc_command(tc_command), .tc_depth(tc_depth),
        .tc_done(tc_done), .tc_state(tc_state), .tc_next(tc_next), .tc_trigger(tc_trigger),
        .tc_stop(tc_stop),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_first(tr_first), .tr_count(tr_count),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_header(rec_header),
        .rec_number(rec_number), .rec_status(rec_status), .rec_word(rec_word)
    );

    flash_update flash (
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .loc_req(loc_req), .loc_we(loc_we), .loc_addr(loc_addr), .loc_wdata(loc_wdata),
        .loc_rdata(loc_rdata),
        .flash_cs_n(flash_cs_n), .flash_sck(flash_sck), .flash_mosi(flash_mosi),
        .flash_miso(flash_miso), .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n)
    );

    // Clock status per target {drv, loop, dp, osc}, from the monitor's source order
    // {loop, dp, drv, adc3..adc0, ref_div}
    wire [3:0] dom_clk_ok = {!clock_fail[5], !clock_fail[7], !clock_fail[6], 1'b1};
    wire [3:0] dom_in_reset = {domain_in_reset[6], domain_in_reset[5], domain_in_reset[4],
                               rst_osc};
    wire [3:0] xing_clear = {timeout_clear[6:4], 1'b0};

    // Read latency in target cycles: dp has a bus stage, the unit and two gathering registers,
    // drv a bus stage, the unit and one, osc the unit and one, and the loop domain the two
    // boundary register pairs of the variant part around its units
    reg_hub #(.RD_LAT_OSC(2), .RD_LAT_DP(4), .RD_LAT_LOOP(5), .RD_LAT_DRV(3)) hub (
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .h_valid(h_valid), .h_ready(h_ready), .h_we(h_we), .h_addr(h_addr), .h_wdata(h_wdata),
        .r_valid(r_valid), .r_rdata(r_rdata), .r_status(r_status),
        .clk_osc(clk_osc), .rst_osc(rst_osc),
        .dom_clk_ok(dom_clk_ok), .dom_in_reset(dom_in_reset),
        .xing_timeout(xing_timeout), .xing_clear(xing_clear),
        .osc_reg_req(osc_reg_req), .osc_reg_we(osc_reg_we), .osc_reg_addr(osc_reg_addr),
        .osc_reg_wdata(osc_reg_wdata), .osc_reg_rdata(osc_reg_rdata),
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .dp_reg_req(dp_reg_req), .dp_reg_we(dp_reg_we), .dp_reg_addr(dp_reg_addr),
        .dp_reg_wdata(dp_reg_wdata), .dp_reg_rdata(dp_reg_rdata),
        .clk_loop(clk_loop), .rst_loop(rst_loop),
        .loop_reg_req(hub_loop_req), .loop_reg_we(hub_loop_we), .loop_reg_addr(hub_loop_addr),
        .loop_reg_wdata(hub_loop_wdata), .loop_reg_rdata(hub_loop_rdata),
        .clk_drv(clk_drv), .rst_drv(rst_drv),
        .drv_reg_req(drv_reg_req), .drv_reg_we(drv_reg_we), .drv_reg_addr(drv_reg_addr),
        .drv_reg_wdata(drv_reg_wdata), .drv_reg_rdata(drv_reg_rdata)
    );

    // ------------------------------------------------------------------
    // SRAM controller and calibration store
    // ------------------------------------------------------------------

    // The writer never reads, and the traffic counters are for the testbench
    /* verilator lint_off UNUSEDSIGNAL */
    wire        c0_rvalid;
    wire [35:0] c0_rdata;
    wire [31:0] stat_cycles, stat_reads, stat_writes, stat_turnarounds, stat_idle;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        c2_valid, c2_ready, c2_we, c2_rvalid;
    wire [18:0] c2_addr;
    wire [35:0] c2_wdata, c2_rdata;

    wire        c0_valid, c0_ready, c0_we, c1_valid, c1_ready, c1_we, c1_rvalid;
    wire [18:0] c0_addr, c1_addr;
    wire [35:0] c0_wdata, c1_wdata, c1_rdata;

    sram_ctrl sram (
        .clk(clk_sram), .rst(rst_sram),
        .sram_addr(sram_addr), .sram_wdata(sram_wdata), .sram_dq_oe(sram_dq_oe),
        .sram_we_n(sram_we_n), .sram_bw_n(sram_bw_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_cen_n(sram_cen_n), .sram_oe_n(sram_oe_n), .sram_cke_n(sram_cke_n), .sram_zz(sram_zz),
        .sram_rdata(sram_rdata),
        .c0_valid(c0_valid), .c0_ready(c0_ready), .c0_we(c0_we), .c0_addr(c0_addr),
        .c0_wdata(c0_wdata), .c0_rvalid(c0_rvalid), .c0_rdata(c0_rdata),
        .c1_valid(c1_valid), .c1_ready(c1_ready), .c1_we(c1_we), .c1_addr(c1_addr),
        .c1_wdata(c1_wdata), .c1_rvalid(c1_rvalid), .c1_rdata(c1_rdata),
        .c2_valid(c2_valid), .c2_ready(c2_ready), .c2_we(c2_we), .c2_addr(c2_addr),
        .c2_wdata(c2_wdata), .c2_rvalid(c2_rvalid), .c2_rdata(c2_rdata),
        .stat_cycles(stat_cycles), .stat_reads(stat_reads), .stat_writes(stat_writes),
        .stat_turnarounds(stat_turnarounds), .stat_idle(stat_idle)
    );

    cal_store store (
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .cs_valid(cs_valid), .cs_ready(cs_ready), .cs_activate(cs_activate),
        .cs_output(cs_output), .cs_index(cs_index), .cs_value(cs_value), .cs_busy(cs_busy),
        .cs_status(cs_status),
        .clk_sram(clk_sram), .rst_sram(rst_sram),
        .c2_valid(c2_valid), .c2_ready(c2_ready), .c2_we(c2_we), .c2_addr(c2_addr),
        .c2_wdata(c2_wdata), .c2_rvalid(c2_rvalid), .c2_rdata(c2_rdata),
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_data(tbl_data), .tbl_activate(tbl_activate),
        .tbl_ready(tbl_ready), .tbl_swapped(tbl_swapped)
    );

    // ------------------------------------------------------------------
    // Trace capture and ring
    // ------------------------------------------------------------------

    // The lost and cut record counts are for the testbench
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] trace_lost, trace_cut;
    /* verilator lint_on UNUSEDSIGNAL */

    trace_unit trace (
        .clk_loop(clk_loop), .rst_loop(rst_loop),
        .meas_word_0(meas_word_0), .meas_word_1(meas_word_1), .meas_word_2(meas_word_2),
        .meas_word_3(meas_word_3), .meas_new(meas_new), .blank_loop(blank_loop),
        .fault_loop(fault_loop), .pulse_on_loop(pulse_on_loop), .ctl_strobe(ctl_strobe),
        .ctl_word_0(ctl_word_0), .ctl_word_1(ctl_word_1), .ctl_word_2(ctl_word_2),
        .ctl_word_3(ctl_word_3), .freq_out_0(freq_out_0), .freq_out_1(freq_out_1),
        .freq_out_2(freq_out_2), .freq_out_3(freq_out_3), .stat_lost(trace_lost),
        .clk_dp(clk_dp), .rst_dp(rst_dp), .arc_event(arc_event), .arc_fault(arc_fault),
        .safe_fault(safe_fault),
        .clk_sram(clk_sram), .rst_sram(rst_sram),
        .c0_valid(c0_valid), .c0_ready(c0_ready), .c0_we(c0_we), .c0_addr(c0_addr),
        .c0_wdata(c0_wdata),
        .c1_valid(c1_valid), .c1_ready(c1_ready), .c1_we(c1_we), .c1_addr(c1_addr),
        .c1_wdata(c1_wdata), .c1_rvalid(c1_rvalid), .c1_rdata(c1_rdata), .stat_cut(trace_cut),
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .tc_valid(tc_valid), .tc_ready(tc_ready), .tc_command(tc_command), .tc_depth(tc_depth),
        .tc_done(tc_done), .tc_state(tc_state), .tc_next(tc_next), .tc_trigger(tc_trigger),
        .tc_stop(tc_stop),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_first(tr_first), .tr_count(tr_count),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_header(rec_header),
        .rec_number(rec_number), .rec_status(rec_status), .rec_word(rec_word)
    );

    // ------------------------------------------------------------------
    // Ports of controllers not built yet, held idle
    // ------------------------------------------------------------------

    assign mdc = 1'b0;
    assign mdio_out = 1'b0;
    assign mdio_oe = 1'b0;

    // ------------------------------------------------------------------
    // PHY reset
    // ------------------------------------------------------------------

    // Time the pulse in osc, apart from the eth reset, because the Ethernet PLL runs on the PHY's
    // own clock, which the PHY may stop while it is held in reset. The pulse starts when the
    // host sets the eth reset bit of RESET_CTRL.
    phy_reset #(.WIDTH_LOG2(PHY_RESET_LOG2)) phy_pulse (
        .clk(clk_osc), .rst(rst_osc), .host_reset(host_eth_reset), .phy_rst_n(phy_rst_n)
    );

endmodule
