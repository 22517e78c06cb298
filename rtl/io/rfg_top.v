// RF generator controller top level

module rfg_top #(
    parameter VARIANT = "A",
    parameter PHY_RESET_LOG2 = 20
) (
    // ADC lanes and bit clocks
    input  wire [3:0]  adc_clk,
    input  wire [15:0] adc_data,
    input  wire [3:0]  adc_frame,
    output wire        adc_spi_sclk,
    output wire        adc_spi_mosi,
    input  wire        adc_spi_miso,
    output wire [3:0]  adc_spi_cs_n,

    // reference, drives and rails
    input  wire        ref_clk,
    output wire [3:0]  drv,
    output wire [3:0]  pwm_hi,
    output wire [3:0]  pwm_lo,
    output wire [3:0]  drv_en,
    output wire [3:0]  rail_en,
    input  wire [3:0]  rail_fault_n,
    input  wire        interlock_n,

    // Ethernet PHY
    input  wire        phy_clk125,
    input  wire        rgmii_rxc,
    input  wire [3:0]  rgmii_rxd,
    input  wire        rgmii_rx_ctl,
    output wire        rgmii_txc,
    output wire [3:0]  rgmii_txd,
    output wire        rgmii_tx_ctl,
    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_rst_n,

    // SRAM
    output wire [18:0] sram_a,
    inout  wire [35:0] sram_dq,
    output wire        sram_clk,
    output wire        sram_cen_n,
    output wire        sram_we_n,
    output wire        sram_oe_n,
    output wire        sram_adv_ld_n,
    output wire [3:0]  sram_bw_n,
    output wire        sram_cke_n,
    output wire        sram_zz,

    // configuration flash
    output wire        flash_cs_n,
    output wire        flash_mosi,
    input  wire        flash_miso,
    output wire        flash_wp_n,
    output wire        flash_hold_n
);

    wire [3:0] clk_adc;
    wire [3:0] clk_adc_edge;
    wire       clk_drv, clk_drv_edge, clk_dp, clk_loop;
    wire       clk_eth, clk_eth_tx90, clk_eth_rx, clk_sram, clk_osc;
    wire [3:0] pll_lock;

    // Leave the unused PLL outputs open
    /* verilator lint_off PINCONNECTEMPTY */

    // Monitor and safety clock
    OSCG #(.DIV(5)) oscillator (.OSC(clk_osc));

    // Reference PLL, 27.12 MHz assumed in, VCO 569.52 MHz
    wire drv_pll_op;
    EHXPLLL #(
        .CLKI_DIV(2), .CLKFB_DIV(21), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(12), .CLKOS2_CPHASE(11), .CLKOS2_FPHASE(0)
    ) reference_pll (
        .CLKI(ref_clk), .CLKFB(drv_pll_op), .CLKOP(drv_pll_op), .CLKOS(clk_dp),
        .CLKOS2(clk_loop), .CLKOS3(), .LOCK(pll_lock[0]), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    // Reference divider for the clock monitor, clocked by the pad itself
    /* verilator lint_off PROCASSINIT */
    reg ref_div = 1'b0;
    /* verilator lint_on PROCASSINIT */
    always @(posedge ref_clk)
        ref_div <= ~ref_div;

    // Drive edge and lane clocks
    wire drv_stop, drv_reset;
    edge_clock_start drv_start (.clk(clk_osc), .enable(pll_lock[0]), .stop(drv_stop),
                                .reset(drv_reset));
    ECLKSYNCB drv_edge_sync (.ECLKI(drv_pll_op), .STOP(drv_stop), .ECLKO(clk_drv_edge));
    CLKDIVF #(.DIV("3.5")) drv_divider (.CLKI(clk_drv_edge), .RST(drv_reset), .ALIGNWD(1'b0),
                                        .CDIVX(clk_drv));

    // ADC clocks
    wire [3:0]   adc_stop, adc_reset;
    wire [3:0]   adc_edge_raw;
    wire [1:0]   adc_lock;
    wire [139:0] adc_word;
    wire [19:0]  adc_delay_loadn, adc_delay_move, adc_delay_direction;
    assign pll_lock[2:1] = adc_lock;

    genvar k;
    generate
        // ADCs 0 and 1 from their PCLK pins through CLKDIVF
        for (k = 0; k < 2; k = k + 1) begin : adc_direct
            assign adc_edge_raw[k] = adc_clk[k];
            edge_clock_start start (.clk(clk_osc), .enable(1'b1), .stop(adc_stop[k]),
                                    .reset(adc_reset[k]));
            ECLKSYNCB edge_sync (.ECLKI(adc_edge_raw[k]), .STOP(adc_stop[k]),
                                 .ECLKO(clk_adc_edge[k]));
            CLKDIVF #(.DIV("3.5")) divider (.CLKI(clk_adc_edge[k]), .RST(adc_reset[k]),
                                            .ALIGNWD(1'b0), .CDIVX(clk_adc[k]));
        end

        // ADCs 2 and 3 through their corner PLLs, VCO 569.52 MHz
        for (k = 2; k < 4; k = k + 1) begin : adc_pll
            EHXPLLL #(
                .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
                .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
                .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(7), .CLKOS_CPHASE(6), .CLKOS_FPHASE(0)
            ) pll (
                .CLKI(adc_clk[k]), .CLKFB(adc_edge_raw[k]), .CLKOP(adc_edge_raw[k]),
                .CLKOS(clk_adc[k]), .CLKOS2(), .CLKOS3(), .LOCK(adc_lock[k - 2]), .INTLOCK(),
                .REFCLK(), .CLKINTFB(), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
                .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
                .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0),
                .ENCLKOS3(1'b0)
            );
            edge_clock_start start (.clk(clk_osc), .enable(adc_lock[k - 2]), .stop(adc_stop[k]),
                                    .reset(adc_reset[k]));
            ECLKSYNCB edge_sync (.ECLKI(adc_edge_raw[k]), .STOP(adc_stop[k]),
                                 .ECLKO(clk_adc_edge[k]));
        end

        // Delay and deserialize 4 data lanes and the frame lane of every ADC
        // Q0 is the oldest bit and lands in bit 6 of its lane word. The delays start at tap 0
        // and the core trains them.
        for (k = 0; k < 20; k = k + 1) begin : lane
            wire [6:0] q;
            wire       pad = (k % 5 == 4) ? adc_frame[k / 5] : adc_data[4 * (k / 5) + k % 5];
            wire       delayed;
            DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
                .A(pad), .LOADN(adc_delay_loadn[k]), .MOVE(adc_delay_move[k]),
                .DIRECTION(adc_delay_direction[k]), .Z(delayed), .CFLAG()
            );
            IDDR71B deserializer (
                .D(delayed), .SCLK(clk_adc[k / 5]), .ECLK(clk_adc_edge[k / 5]),
                .RST(adc_reset[k / 5]), .ALIGNWD(1'b0),
                .Q0(q[6]), .Q1(q[5]), .Q2(q[4]), .Q3(q[3]), .Q4(q[2]), .Q5(q[1]), .Q6(q[0])
            );
            assign adc_word[35 * (k / 5) + 7 * (k % 5) +: 7] = q;
        end
    endgenerate

    // Ethernet and SRAM PLL, VCO 500 MHz from the PHY clock
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0)
    ) eth_pll (
        .CLKI(phy_clk125), .CLKFB(clk_eth), .CLKOP(clk_eth), .CLKOS(clk_eth_tx90),
        .CLKOS2(clk_sram), .CLKOS3(), .LOCK(pll_lock[3]), .INTLOCK(), .REFCLK(), .CLKINTFB(),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
        .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
    );

    /* verilator lint_on PINCONNECTEMPTY */

    assign clk_eth_rx = rgmii_rxc;

    // Core
    wire [27:0]  drv_word, pwm_hi_word, pwm_lo_word;
    wire [3:0]   pwm_oe;
    wire [7:0]   rx_data, tx_data;
    wire         rx_dv, rx_er, tx_en, tx_er;
    wire         mdio_out, mdio_oe, mdio_in;
    wire [18:0]  sram_addr;
    wire [35:0]  sram_wdata, sram_rdata;
    wire         sram_dq_oe;
    wire         core_we_n, core_cen_n, core_oe_n, core_adv_ld_n, core_cke_n, core_zz;
    wire [3:0]   core_bw_n;
    wire         flash_sck;

    rfg_core #(.VARIANT(VARIANT), .PHY_RESET_LOG2(PHY_RESET_LOG2)) core (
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
        .sram_we_n(core_we_n), .sram_bw_n(core_bw_n), .sram_adv_ld_n(core_adv_ld_n),
        .sram_cen_n(core_cen_n), .sram_oe_n(core_oe_n), .sram_cke_n(core_cke_n),
        .sram_zz(core_zz), .sram_rdata(sram_rdata),
        .flash_cs_n(flash_cs_n), .flash_sck(flash_sck), .flash_mosi(flash_mosi),
        .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n), .flash_miso(flash_miso)
    );

    // Serialize drives and rail gates, bit 6 first
    generate
        for (k = 0; k < 4; k = k + 1) begin : output_serializer
            wire hi_q, lo_q;
            ODDR71B drive (
                .SCLK(clk_drv), .ECLK(clk_drv_edge), .RST(drv_reset),
                .D0(drv_word[7 * k + 6]), .D1(drv_word[7 * k + 5]), .D2(drv_word[7 * k + 4]),
                .D3(drv_word[7 * k + 3]), .D4(drv_word[7 * k + 2]), .D5(drv_word[7 * k + 1]),
                .D6(drv_word[7 * k + 0]), .Q(drv[k])
            );
            ODDR71B gate_hi (
                .SCLK(clk_drv), .ECLK(clk_drv_edge), .RST(drv_reset),
                .D0(pwm_hi_word[7 * k + 6]), .D1(pwm_hi_word[7 * k + 5]),
                .D2(pwm_hi_word[7 * k + 4]), .D3(pwm_hi_word[7 * k + 3]),
                .D4(pwm_hi_word[7 * k + 2]), .D5(pwm_hi_word[7 * k + 1]),
                .D6(pwm_hi_word[7 * k + 0]), .Q(hi_q)
            );
            ODDR71B gate_lo (
                .SCLK(clk_drv), .ECLK(clk_drv_edge), .RST(drv_reset),
                .D0(pwm_lo_word[7 * k + 6]), .D1(pwm_lo_word[7 * k + 5]),
                .D2(pwm_lo_word[7 * k + 4]), .D3(pwm_lo_word[7 * k + 3]),
                .D4(pwm_lo_word[7 * k + 2]), .D5(pwm_lo_word[7 * k + 1]),
                .D6(pwm_lo_word[7 * k + 0]), .Q(lo_q)
            );

            // Float both gates from the safe state without any drive clock
            assign pwm_hi[k] = pwm_oe[k] ? hi_q : 1'bz;
            assign pwm_lo[k] = pwm_oe[k] ? lo_q : 1'bz;
        end
    endgenerate

    // RGMII receive, rising edge carries the low nibble and RX_DV
    wire [4:0] rx_rise, rx_fall;
    wire [4:0] rx_pads = {rgmii_rx_ctl, rgmii_rxd};
    generate
        for (k = 0; k < 5; k = k + 1) begin : rgmii_in
            IDDRX1F capture (.D(rx_pads[k]), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(rx_rise[k]),
                             .Q1(rx_fall[k]));
        end
    endgenerate
    assign rx_data = {rx_fall[3:0], rx_rise[3:0]};
    assign rx_dv = rx_rise[4];
    assign rx_er = rx_rise[4] ^ rx_fall[4];

    // RGMII transmit, TXC from the 90 degree clock lands in the middle of each nibble
    wire [4:0] tx_rise = {tx_en, tx_data[3:0]};
    wire [4:0] tx_fall = {tx_en ^ tx_er, tx_data[7:4]};
    wire [4:0] tx_pads;
    generate
        for (k = 0; k < 5; k = k + 1) begin : rgmii_out
            ODDRX1F launch (.D0(tx_rise[k]), .D1(tx_fall[k]), .SCLK(clk_eth), .RST(1'b0),
                            .Q(tx_pads[k]));
        end
    endgenerate
    assign rgmii_txd = tx_pads[3:0];
    assign rgmii_tx_ctl = tx_pads[4];
    ODDRX1F tx_clock (.D0(1'b1), .D1(1'b0), .SCLK(clk_eth_tx90), .RST(1'b0), .Q(rgmii_txc));

    // MDIO
    BB mdio_buffer (.I(mdio_out), .T(~mdio_oe), .O(mdio_in), .B(mdio));

    // SRAM clock, inverted so that the SRAM samples in the middle of each output
    ODDRX1F sram_clock (.D0(1'b0), .D1(1'b1), .SCLK(clk_sram), .RST(1'b0), .Q(sram_clk));

    // SRAM address and control in the output registers of their pins
    wire [28:0] sram_control = {core_zz, core_cke_n, core_bw_n, core_adv_ld_n, core_oe_n,
                                core_we_n, core_cen_n, sram_addr};
    wire [28:0] sram_control_q;
    generate
        for (k = 0; k < 29; k = k + 1) begin : sram_out
            OFS1P3DX register (.D(sram_control[k]), .SP(1'b1), .SCLK(clk_sram), .CD(1'b0),
                               .Q(sram_control_q[k]));
        end
    endgenerate
    assign {sram_zz, sram_cke_n, sram_bw_n, sram_adv_ld_n, sram_oe_n, sram_we_n, sram_cen_n,
            sram_a} = sram_control_q;

    // SRAM data with output, tristate and input registers in every pin
    // The tristate register holds the inverted enable so that it drives T directly.
    // The launched data and float levels are gathered for the testbench's SRAM model.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] sram_launch, sram_float;
    /* verilator lint_on UNUSEDSIGNAL */
    generate
        for (k = 0; k < 36; k = k + 1) begin : sram_data
            wire out_q, float_q, pad_in;
            assign sram_launch[k] = out_q;
            assign sram_float[k] = float_q;
            OFS1P3DX out_register (.D(sram_wdata[k]), .SP(1'b1), .SCLK(clk_sram), .CD(1'b0),
                                   .Q(out_q));
            (* keep *)
            OFS1P3DX float_register (.D(~sram_dq_oe), .SP(1'b1), .SCLK(clk_sram), .CD(1'b0),
                                     .Q(float_q));
            BB pad (.I(out_q), .T(float_q), .O(pad_in), .B(sram_dq[k]));
            IFS1P3DX in_register (.D(pad_in), .SP(1'b1), .SCLK(clk_sram), .CD(1'b0),
                                  .Q(sram_rdata[k]));
        end
    endgenerate

    // Flash clock through the configuration clock pin
    USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

endmodule
