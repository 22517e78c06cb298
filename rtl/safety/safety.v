// Safety, clock monitor and resets

module safety (
    input             clk,
    input             rst,

    input             ref_div,
    input      [3:0]  adc_alive_toggle,
    input             drv_alive_toggle,
    input             dp_alive_toggle,
    input             loop_alive_toggle,
    input      [3:0]  lane_fault,
    input      [3:0]  rail_fault_n,
    input             interlock_n,
    input      [3:0]  pll_lock,

    output            safe_fault,
    output     [3:0]  drv_en,
    output     [3:0]  rail_en,
    output     [3:0]  pwm_oe,
    output     [7:0]  clock_fail,

    input      [8:0]  timeout_reset,
    output     [8:0]  timeout_clear,
    input      [8:0]  reset_seen_async,
    output     [3:0]  rst_req_adc,
    output            rst_req_dp,
    output            rst_req_loop,
    output            rst_req_drv,
    output            rst_req_eth,
    output            rst_req_sram,
    output     [8:0]  domain_in_reset,
    output            host_eth_reset,


    input             reg_req,
    input             reg_we,
    input      [11:0] reg_addr,
    // Bits 31:28 and 15:12 of the write data hold no field in this unit
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg [31:0] reg_rdata
);

    localparam [7:0] REG_FAULT_CAUSE  = 8'h00;
    localparam [7:0] REG_FAULT_ACTIVE = 8'h01;
    localparam [7:0] REG_SAFE_CTRL    = 8'h02;
    localparam [7:0] REG_CLOCK_STATUS = 8'h03;
    localparam [7:0] REG_MON_TIMEOUT  = 8'h04;
    localparam [7:0] REG_MON_WINDOW   = 8'h05;
    localparam [7:0] REG_RESET_CTRL   = 8'h20;
    localparam [7:0] REG_RESET_FORCED = 8'h21;
    localparam [7:0] REG_RESET_STATUS = 8'h22;

    // Default rate bounds for a 512-cycle window: {upper, lower} per source
    localparam [191:0] BOUNDS_DEFAULT = {
        12'd118, 12'd83,    // loop
        12'd233, 12'd168,   // dp
        12'd200, 12'd144,   // drv
        12'd200, 12'd144,   // adc3
        12'd200, 12'd144,   // adc2
        12'd200, 12'd144,   // adc1
        12'd200, 12'd144,   // adc0
        12'd266, 12'd192    // ref_div
    };

    wire reg_hit   = reg_req && (reg_addr[11:8] == 4'd0);
    wire reg_write = reg_hit && reg_we;

    // Synchronize the level inputs
    wire [3:0] lane_fault_sync;
    wire [3:0] rail_fault_sync_n;
    wire       interlock_sync_n;
    wire [3:0] pll_lock_sync;

    sync2 #(.W(4), .RESET_VALUE(4'hF)) lane_sync  (.clk(clk), .rst(rst), .d(lane_fault),   .q(lane_fault_sync));
    sync2 #(.W(4), .RESET_VALUE(0))    rail_sync  (.clk(clk), .rst(rst), .d(rail_fault_n), .q(rail_fault_sync_n));
    sync2 #(.W(1), .RESET_VALUE(0))    interlock_sync (.clk(clk), .rst(rst), .d(interlock_n),  .q(interlock_sync_n));
    sync2 #(.W(4), .RESET_VALUE(0))    pll_sync   (.clk(clk), .rst(rst), .d(pll_lock),     .q(pll_lock_sync));

    // Host settings
    reg         force_safe;
    reg [7:0]   mon_timeout;
    reg [11:0]  mon_window;
    reg [191:0] mon_bounds;
    reg [8:0]   host_reset;
    assign host_eth_reset = host_reset[7];

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            force_safe   <= 1'b0;
            mon_timeout  <= 8'd16;
            mon_window   <= 12'd512;
            host_reset   <= 9'd0;
        end else begin
            // Release the eth reset by itself once it has taken effect, because the host reaches
            // this register over the link that the reset holds
            if (host_reset[7] && domain_in_reset[7])
                host_reset[7] <= 1'b0;

            if (reg_write) begin
                case (reg_addr[7:0])
                    REG_SAFE_CTRL:   force_safe  <= reg_wdata[1];
                    REG_MON_TIMEOUT: mon_timeout <= reg_wdata[7:0];
                    REG_MON_WINDOW:  mon_window  <= reg_wdata[11:0];
                    REG_RESET_CTRL:  host_reset  <= reg_wdata[8:0];
                    default: ;
                endcase
            end
        end
    end

    // Rate bounds, one register per source
    genvar s;
    generate
        for (s = 0; s < 8; s = s + 1) begin : bound
            always @(posedge clk or posedge rst) begin
                if (rst)
                    mon_bounds[24 * s +: 24] <= BOUNDS_DEFAULT[24 * s +: 24];
                else if (reg_write && reg_addr[7:0] == 8'h08 + s)
                    mon_bounds[24 * s +: 24] <= {reg_wdata[27:16], reg_wdata[11:0]};
            end
        end
    endgenerate

    wire       clear_request = reg_write && (reg_addr[7:0] == REG_SAFE_CTRL) && reg_wdata[0];
    wire [8:0] forced_clear  = (reg_write && (reg_addr[7:0] == REG_RESET_FORCED)) ? reg_wdata[8:0] : 9'd0;

    // Reopen the register crossing of a domain whose forced reset the host clears
    assign timeout_clear = forced_clear;

    // Watch the clocks
    wire [7:0]  stopped;
    wire [7:0]  off_rate;
    wire [95:0] counts;

    clock_monitor monitor (
        .clk          (clk),
        .rst          (rst),
        .toggle_async ({loop_alive_toggle, dp_alive_toggle, drv_alive_toggle, adc_alive_toggle, ref_div}),
        .timeout      (mon_timeout),
        .window       (mon_window),
        .bounds       (mon_bounds),
        .stopped      (stopped),
        .off_rate     (off_rate),
        .counts       (counts)
    );

    assign clock_fail = stopped | off_rate;

    // Latch the safe state
    wire [30:1] fault_active = {force_safe, ~pll_lock_sync, ~interlock_sync_n, ~rail_fault_sync_n,
                                lane_fault_sync, off_rate, stopped};
    wire        latched;
    wire [30:0] cause;
    wire        clear_refused;

    safe_state latch (
        .clk           (clk),
        .rst           (rst),
        .fault_active  (fault_active),
        .clear_request (clear_request),
        .latched       (latched),
        .cause         (cause),
        .clear_refused (clear_refused),
        .drv_en        (drv_en),
        .rail_en       (rail_en),
        .pwm_oe        (pwm_oe)
    );

    assign safe_fault = latched;

    // Domain resets
    wire [8:0] forced;
    wire [8:0] reset_request;

    reset_ctrl resets (
        .clk              (clk),
        .rst              (rst),
        .host_reset       (host_reset),
        .timeout_reset    (timeout_reset),
        .forced_clear     (forced_clear),
        .pll_locked       (pll_lock_sync),
        .reset_seen_async (reset_seen_async),
        .forced           (forced),
        .reset_request    (reset_request),
        .reset_seen       (domain_in_reset)
    );

    assign rst_req_adc  = reset_request[3:0];
    assign rst_req_dp   = reset_request[4];
    assign rst_req_loop = reset_request[5];
    assign rst_req_drv  = reset_request[6];
    assign rst_req_eth  = reset_request[7];
    assign rst_req_sram = reset_request[8];


    // Read back
    reg [23:0] bounds_read;
    reg [11:0] count_read;

    always @* begin
        case (reg_addr[2:0])
            3'd0: begin bounds_read = mon_bounds[23:0];    count_read = counts[11:0];  end
            3'd1: begin bounds_read = mon_bounds[47:24];   count_read = counts[23:12]; end
            3'd2: begin bounds_read = mon_bounds[71:48];   count_read = counts[35:24]; end
            3'd3: begin bounds_read = mon_bounds[95:72];   count_read = counts[47:36]; end
            3'd4: begin bounds_read = mon_bounds[119:96];  count_read = counts[59:48]; end
            3'd5: begin bounds_read = mon_bounds[143:120]; count_read = counts[71:60]; end
            3'd6: begin bounds_read = mon_bounds[167:144]; count_read = counts[83:72]; end
            default: begin bounds_read = mon_bounds[191:168]; count_read = counts[95:84]; end
        endcase
    end

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            reg_rdata <= 32'd0;
        end else if (reg_hit && !reg_we) begin
            case (reg_addr[7:0])
                REG_FAULT_CAUSE:  reg_rdata <= {1'b0, cause};
                REG_FAULT_ACTIVE: reg_rdata <= {clear_refused, fault_active, 1'b0};
                REG_SAFE_CTRL:    reg_rdata <= {30'd0, force_safe, latched};
                REG_CLOCK_STATUS: reg_rdata <= {16'd0, off_rate, stopped};
                REG_MON_TIMEOUT:  reg_rdata <= {24'd0, mon_timeout};
                REG_MON_WINDOW:   reg_rdata <= {20'd0, mon_window};
                REG_RESET_CTRL:   reg_rdata <= {23'd0, host_reset};
                REG_RESET_FORCED: reg_rdata <= {23'd0, forced};
                REG_RESET_STATUS: reg_rdata <= {7'd0, reset_request, 7'd0, domain_in_reset};
                default:
                    if (reg_addr[7:3] == 5'b00001)
                        reg_rdata <= {4'd0, bounds_read[23:12], 4'd0, bounds_read[11:0]};
                    else if (reg_addr[7:3] == 5'b00010)
                        reg_rdata <= {20'd0, count_read};
                    else
                        reg_rdata <= 32'd0;
            endcase
        end else begin
            reg_rdata <= 32'd0;
        end
    end

endmodule
