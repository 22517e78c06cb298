// Controller core
module rfg_core #(
    parameter VARIANT = "A",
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
    input          mdio_in,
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
    input          flash_miso
);

    wire         rst_loop;
    wire [192:0] meas_word_0, meas_word_1, meas_word_2, meas_word_3;
    wire [3:0]   meas_new, blank, fault, pulse_on, ctl_strobe;
    wire [43:0]  ctl_word_0, ctl_word_1, ctl_word_2, ctl_word_3;
    wire [31:0]  freq_out_0, freq_out_1, freq_out_2, freq_out_3;
    wire         loop_reg_req, loop_reg_we;
    wire [11:0]  loop_reg_addr;
    wire [31:0]  loop_reg_wdata, loop_reg_rdata;

    rfg_fixed #(.PHY_RESET_LOG2(PHY_RESET_LOG2)) fixed (
        .clk_adc(clk_adc), .clk_drv(clk_drv), .clk_dp(clk_dp), .clk_loop(clk_loop),
        .clk_eth(clk_eth), .clk_eth_rx(clk_eth_rx), .clk_sram(clk_sram), .clk_osc(clk_osc),
        .ref_div(ref_div), .pll_lock(pll_lock), .adc_word(adc_word),
        .adc_delay_loadn(adc_delay_loadn), .adc_delay_move(adc_delay_move),
        .adc_delay_direction(adc_delay_direction),
        .drv_word(drv_word), .pwm_hi_word(pwm_hi_word), .pwm_lo_word(pwm_lo_word),
        .pwm_oe(pwm_oe), .drv_en(drv_en), .rail_en(rail_en), .rail_fault_n(rail_fault_n),
        .interlock_n(interlock_n),
        .adc_spi_sclk(adc_spi_sclk), .adc_spi_mosi(adc_spi_mosi), .adc_spi_cs_n(adc_spi_cs_n),
        .adc_spi_miso(adc_spi_miso),
        .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .tx_data(tx_data), .tx_en(tx_en), .tx_er(tx_er),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in),
        .phy_rst_n(phy_rst_n),
        .sram_addr(sram_addr), .sram_wdata(sram_wdata), .sram_dq_oe(sram_dq_oe),
        .sram_we_n(sram_we_n), .sram_bw_n(sram_bw_n), .sram_adv_ld_n(sram_adv_ld_n),
        .sram_cen_n(sram_cen_n), .sram_oe_n(sram_oe_n), .sram_cke_n(sram_cke_n),
        .sram_zz(sram_zz), .sram_rdata(sram_rdata),
        .flash_cs_n(flash_cs_n), .flash_sck(flash_sck), .flash_mosi(flash_mosi),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n), .flash_miso(flash_miso),
        .rst_loop_variant(rst_loop),
        .meas_word_0(meas_word_0), .meas_word_1(meas_word_1), .meas_word_2(meas_word_2),
        .meas_word_3(meas_word_3), .meas_new(meas_new), .blank_loop(blank), .fault_loop(fault),
        .pulse_on_loop(pulse_on), .ctl_strobe(ctl_strobe),
        .ctl_word_0(ctl_word_0), .ctl_word_1(ctl_word_1), .ctl_word_2(ctl_word_2),
        .ctl_word_3(ctl_word_3),
        .freq_out_0(freq_out_0), .freq_out_1(freq_out_1), .freq_out_2(freq_out_2),
        .freq_out_3(freq_out_3),
        .loop_reg_req(loop_reg_req), .loop_reg_we(loop_reg_we), .loop_reg_addr(loop_reg_addr),
        .loop_reg_wdata(loop_reg_wdata), .loop_reg_rdata(loop_reg_rdata)
    );

    // Variant part
    generate
        if (VARIANT == "A") begin : variant_a
            rfg_loops_a loops (
                .clk(clk_loop), .rst(rst_loop),
                .meas_word_0(meas_word_0), .meas_word_1(meas_word_1),
                .meas_word_2(meas_word_2), .meas_word_3(meas_word_3), .meas_new(meas_new),
                .blank(blank), .fault(fault), .pulse_on(pulse_on), .ctl_strobe(ctl_strobe),
                .ctl_word_0(ctl_word_0), .ctl_word_1(ctl_word_1), .ctl_word_2(ctl_word_2),
                .ctl_word_3(ctl_word_3),
                .freq_out_0(freq_out_0), .freq_out_1(freq_out_1), .freq_out_2(freq_out_2),
                .freq_out_3(freq_out_3),
                .reg_req(loop_reg_req), .reg_we(loop_reg_we), .reg_addr(loop_reg_addr),
                .reg_wdata(loop_reg_wdata), .reg_rdata(loop_reg_rdata)
            );
        end else begin : variant_b
            rfg_loops_b loops (
                .clk(clk_loop), .rst(rst_loop),
                .meas_word_0(meas_word_0), .meas_word_1(meas_word_1),
                .meas_word_2(meas_word_2), .meas_word_3(meas_word_3), .meas_new(meas_new),
                .blank(blank), .fault(fault), .pulse_on(pulse_on), .ctl_strobe(ctl_strobe),
                .ctl_word_0(ctl_word_0), .ctl_word_1(ctl_word_1), .ctl_word_2(ctl_word_2),
                .ctl_word_3(ctl_word_3),
                .freq_out_0(freq_out_0), .freq_out_1(freq_out_1), .freq_out_2(freq_out_2),
                .freq_out_3(freq_out_3),
                .reg_req(loop_reg_req), .reg_we(loop_reg_we), .reg_addr(loop_reg_addr),
                .reg_wdata(loop_reg_wdata), .reg_rdata(loop_reg_rdata)
            );
        end
    endgenerate

endmodule
