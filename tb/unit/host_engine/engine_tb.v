// Register and trace engine testbench top

module engine_tb (
    input          clk_eth_rx,
    input          clk_eth,
    input          clk_osc,
    input          clk_dp,
    input          clk_loop,
    input          clk_drv,
    input          arst_eth,
    input          arst_eth_rx,
    input          arst_osc,
    input  [3:1]   host_reset,
    input  [3:0]   dom_clk_ok,

`ifdef WITH_MAC
    input  [7:0]   rx_data,
    input          rx_dv,
    input          rx_er,
    output [7:0]   tx_data,
    output         tx_en,
    output         tx_er,
`else
    input          rx_valid,
    input  [7:0]   rx_byte,
    input          rx_last,
    input          tx_ready,
    input  [287:0] mac_counters,
`endif

    // MAC side of the engine, for the scoreboard
    output         mon_rx_valid,
    output         mon_rx_ready,
    output [7:0]   mon_rx_byte,
    output         mon_rx_last,
    output         mon_tx_valid,
    output         mon_tx_ready,
    output [7:0]   mon_tx_byte,
    output         mon_tx_last,
    output [47:0]  mac_address,
    output [287:0] mac_stats,
    output         eth_in_reset,
    output [31:0]  executed,

    // calibration store stand-in
    output         cs_valid,
    input          cs_ready,
    output         cs_activate,
    output [1:0]   cs_output,
    output [10:0]  cs_index,
    output [17:0]  cs_value,
    input  [3:0]   cs_busy,
    input  [31:0]  cs_status,

    // trace stand-in
    output         tc_valid,
    input          tc_ready,
    output [1:0]   tc_command,
    output [12:0]  tc_depth,
    input          tc_done,
    input  [1:0]   tc_state,
    input  [31:0]  tc_next,
    input  [31:0]  tc_trigger,
    input  [31:0]  tc_stop,
    output         tr_valid,
    input          tr_ready,
    output [31:0]  tr_first,
    output [6:0]   tr_count,
    input          rec_valid,
    output         rec_ready,
    input          rec_header,
    input  [31:0]  rec_number,
    input  [1:0]   rec_status,
    input  [35:0]  rec_word,

    // domain buses
    output [3:0]   xing_timeout,
    output         xing_take,
    output [3:0]   domain_rst,
    output [3:0]   port_req_seen,
    output [3:0]   port_ack,
    output [4:0]   bus_req,
    output [4:0]   bus_we,
    output [59:0]  bus_addr,
    output [159:0] bus_wdata
);

    // Resets
    wire rst_eth, rst_eth_rx, rst_osc, rst_dp, rst_loop, rst_drv;
    reg  [3:1] forced;
    wire [3:1] domain_request = host_reset | forced | {3{rst_osc}};

    reset_sync eth_reset    (.clk(clk_eth),    .arst(arst_eth),          .rst(rst_eth));
    reset_sync eth_rx_reset (.clk(clk_eth_rx), .arst(arst_eth_rx),       .rst(rst_eth_rx));
    reset_sync osc_reset    (.clk(clk_osc),    .arst(arst_osc),          .rst(rst_osc));
    reset_sync dp_reset     (.clk(clk_dp),     .arst(domain_request[1]), .rst(rst_dp));
    reset_sync loop_reset   (.clk(clk_loop),   .arst(domain_request[2]), .rst(rst_loop));
    reset_sync drv_reset    (.clk(clk_drv),    .arst(domain_request[3]), .rst(rst_drv));

    assign domain_rst   = {rst_drv, rst_loop, rst_dp, rst_osc};
    assign eth_in_reset = rst_eth;

    wire [3:0] dom_in_reset;
    sync2 #(.W(4), .RESET_VALUE(4'hF)) reset_seen (.clk(clk_osc), .rst(1'b0), .d(domain_rst),
                                                   .q(dom_in_reset));

    // Forced resets and their clear register (osc 0x021, bits 6:4 for dp, loop, drv)
    wire [3:0] xing_clear = (bus_req[0] && bus_we[0] && bus_addr[11:0] == 12'h021) ?
                            {bus_wdata[6:4], 1'b0} : 4'd0;

    always @(posedge clk_osc or posedge rst_osc) begin
        if (rst_osc)
            forced <= 3'd0;
        else
            forced <= (forced & ~xing_clear[3:1]) | xing_timeout[3:1];
    end

    // MAC, or the harness in its place
    wire        rx_valid_e, rx_ready_e, rx_last_e;
    wire [7:0]  rx_byte_e;
    wire        tx_valid_e, tx_ready_e, tx_last_e;
    wire [7:0]  tx_byte_e;
    wire [31:0] mac_rx_accepted, mac_rx_fcs_errors, mac_rx_runts, mac_rx_oversize, mac_rx_errors;
    wire [31:0] mac_rx_dropped, mac_rx_filtered, mac_tx_sent, mac_tx_dropped;

`ifdef WITH_MAC
    eth_mac mac (
        .clk_eth_rx(clk_eth_rx), .rst_eth_rx(rst_eth_rx),
        .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .tx_data(tx_data), .tx_en(tx_en), .tx_er(tx_er),
        .mac_address(mac_address),
        .rx_valid(rx_valid_e), .rx_ready(rx_ready_e), .rx_byte(rx_byte_e), .rx_last(rx_last_e),
        .tx_valid(tx_valid_e), .tx_ready(tx_ready_e), .tx_byte(tx_byte_e), .tx_last(tx_last_e),
        .stat_rx_accepted(mac_rx_accepted), .stat_rx_fcs_errors(mac_rx_fcs_errors),
        .stat_rx_runts(mac_rx_runts), .stat_rx_oversize(mac_rx_oversize),
        .stat_rx_errors(mac_rx_errors), .stat_rx_dropped(mac_rx_dropped),
        .stat_rx_filtered(mac_rx_filtered), .stat_tx_sent(mac_tx_sent),
        .stat_tx_dropped(mac_tx_dropped)
    );
`else
    assign rx_valid_e = rx_valid;
    assign rx_byte_e  = rx_byte;
    assign rx_last_e  = rx_last;
    assign tx_ready_e = tx_ready;
    assign {mac_tx_dropped, mac_tx_sent, mac_rx_filtered, mac_rx_dropped, mac_rx_errors,
            mac_rx_oversize, mac_rx_runts, mac_rx_fcs_errors, mac_rx_accepted} = mac_counters;

    // the harness loses the frame on the wire itself in an eth_rx reset
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_rx = rst_eth_rx | clk_eth_rx;
    /* verilator lint_on UNUSEDSIGNAL */
`endif

    assign mac_stats = {mac_tx_dropped, mac_tx_sent, mac_rx_filtered, mac_rx_dropped, mac_rx_errors,
                        mac_rx_oversize, mac_rx_runts, mac_rx_fcs_errors, mac_rx_accepted};

    assign mon_rx_valid = rx_valid_e;
    assign mon_rx_ready = rx_ready_e;
    assign mon_rx_byte  = rx_byte_e;
    assign mon_rx_last  = rx_last_e;
    assign mon_tx_valid = tx_valid_e;
    assign mon_tx_ready = tx_ready_e;
    assign mon_tx_byte  = tx_byte_e;
    assign mon_tx_last  = tx_last_e;

    // Engine and crossings
    wire        h_valid, h_ready, h_we, r_valid;
    wire [15:0] h_addr;
    wire [31:0] h_wdata, r_rdata;
    wire [3:0]  r_status;
    wire [31:0] osc_rdata, dp_rdata, loop_rdata, drv_rdata, loc_rdata;

    host_engine engine (
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .mac_address(mac_address),
        .rx_valid(rx_valid_e), .rx_ready(rx_ready_e), .rx_byte(rx_byte_e), .rx_last(rx_last_e),
        .tx_valid(tx_valid_e), .tx_ready(tx_ready_e), .tx_byte(tx_byte_e), .tx_last(tx_last_e),
        .mac_rx_accepted(mac_rx_accepted), .mac_rx_fcs_errors(mac_rx_fcs_errors),
        .mac_rx_runts(mac_rx_runts), .mac_rx_oversize(mac_rx_oversize),
        .mac_rx_errors(mac_rx_errors), .mac_rx_dropped(mac_rx_dropped),
        .mac_rx_filtered(mac_rx_filtered), .mac_tx_sent(mac_tx_sent),
        .mac_tx_dropped(mac_tx_dropped),
        .h_valid(h_valid), .h_ready(h_ready), .h_we(h_we), .h_addr(h_addr), .h_wdata(h_wdata),
        .r_valid(r_valid), .r_rdata(r_rdata), .r_status(r_status),
        .loc_req(bus_req[4]), .loc_we(bus_we[4]), .loc_addr(bus_addr[59:48]),
        .loc_wdata(bus_wdata[159:128]), .loc_rdata(loc_rdata),
        .cs_valid(cs_valid), .cs_ready(cs_ready), .cs_activate(cs_activate), .cs_output(cs_output),
        .cs_index(cs_index), .cs_value(cs_value), .cs_busy(cs_busy), .cs_status(cs_status),
        .tc_valid(tc_valid), .tc_ready(tc_ready), .tc_command(tc_command), .tc_depth(tc_depth),
        .tc_done(tc_done), .tc_state(tc_state), .tc_next(tc_next), .tc_trigger(tc_trigger),
        .tc_stop(tc_stop),
        .tr_valid(tr_valid), .tr_ready(tr_ready), .tr_first(tr_first), .tr_count(tr_count),
        .rec_valid(rec_valid), .rec_ready(rec_ready), .rec_header(rec_header),
        .rec_number(rec_number), .rec_status(rec_status), .rec_word(rec_word)
    );

    assign executed = engine.executed;

    reg_hub #(.RD_LAT_OSC(2), .RD_LAT_DP(4), .RD_LAT_LOOP(5), .RD_LAT_DRV(3)) hub (
        .clk_eth(clk_eth), .rst_eth(rst_eth),
        .h_valid(h_valid), .h_ready(h_ready), .h_we(h_we), .h_addr(h_addr), .h_wdata(h_wdata),
        .r_valid(r_valid), .r_rdata(r_rdata), .r_status(r_status),
        .clk_osc(clk_osc), .rst_osc(rst_osc),
        .dom_clk_ok(dom_clk_ok), .dom_in_reset(dom_in_reset),
        .xing_timeout(xing_timeout), .xing_clear(xing_clear),
        .osc_reg_req(bus_req[0]), .osc_reg_we(bus_we[0]), .osc_reg_addr(bus_addr[11:0]),
        .osc_reg_wdata(bus_wdata[31:0]), .osc_reg_rdata(osc_rdata),
        .clk_dp(clk_dp), .rst_dp(rst_dp),
        .dp_reg_req(bus_req[1]), .dp_reg_we(bus_we[1]), .dp_reg_addr(bus_addr[23:12]),
        .dp_reg_wdata(bus_wdata[63:32]), .dp_reg_rdata(dp_rdata),
        .clk_loop(clk_loop), .rst_loop(rst_loop),
        .loop_reg_req(bus_req[2]), .loop_reg_we(bus_we[2]), .loop_reg_addr(bus_addr[35:24]),
        .loop_reg_wdata(bus_wdata[95:64]), .loop_reg_rdata(loop_rdata),
        .clk_drv(clk_drv), .rst_drv(rst_drv),
        .drv_reg_req(bus_req[3]), .drv_reg_we(bus_we[3]), .drv_reg_addr(bus_addr[47:36]),
        .drv_reg_wdata(bus_wdata[127:96]), .drv_reg_rdata(drv_rdata)
    );

    assign port_req_seen = {hub.drv_port.req_seen, hub.loop_port.req_seen, hub.dp_port.req_seen,
                            hub.osc_port.req_seen};
    assign port_ack = {hub.drv_port.ack, hub.loop_port.ack, hub.dp_port.ack, hub.osc_port.ack};

    // osc side takes a request, where the time-out starts
    assign xing_take = hub.request_valid && hub.access_state == 2'd0;

    // Register files at the latencies of rfg_fixed, and the flash unit's registers on the local bus
    tb_registers #(.LAT(2)) osc_registers (
        .clk(clk_osc), .rst(rst_osc), .req(bus_req[0]), .we(bus_we[0]), .addr(bus_addr[11:0]),
        .wdata(bus_wdata[31:0]), .rdata(osc_rdata));
    tb_registers #(.LAT(4)) dp_registers (
        .clk(clk_dp), .rst(rst_dp), .req(bus_req[1]), .we(bus_we[1]), .addr(bus_addr[23:12]),
        .wdata(bus_wdata[63:32]), .rdata(dp_rdata));
    tb_registers #(.LAT(5)) loop_registers (
        .clk(clk_loop), .rst(rst_loop), .req(bus_req[2]), .we(bus_we[2]), .addr(bus_addr[35:24]),
        .wdata(bus_wdata[95:64]), .rdata(loop_rdata));
    tb_registers #(.LAT(3)) drv_registers (
        .clk(clk_drv), .rst(rst_drv), .req(bus_req[3]), .we(bus_we[3]), .addr(bus_addr[47:36]),
        .wdata(bus_wdata[127:96]), .rdata(drv_rdata));
    tb_registers #(.LAT(2)) flash_registers (
        .clk(clk_eth), .rst(rst_eth), .req(bus_req[4]), .we(bus_we[4]),
        .addr({4'd0, bus_addr[55:48]}), .wdata(bus_wdata[159:128]), .rdata(loc_rdata));

endmodule
