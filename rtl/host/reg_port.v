// Register crossing, target half

module reg_port #(
    parameter RD_LAT = 2
) (
    input             clk,
    input             rst,

    // launch side, held steady while req is high
    input             req,
    input             tag,
    input             we,
    input      [11:0] addr,
    input      [31:0] wdata,
    output reg        ack,
    output reg        ack_tag,
    output reg [31:0] ack_rdata,

    // domain register bus
    output reg        reg_req,
    output reg        reg_we,
    output reg [11:0] reg_addr,
    output reg [31:0] reg_wdata,
    input      [31:0] reg_rdata
);

    localparam CW = (RD_LAT < 2) ? 1 : $clog2(RD_LAT + 1);
    localparam [CW-1:0] LAST = RD_LAT;

    wire req_seen;

    // A request still high when the reset ends belongs to an access the launch side is giving
    // up, so the port takes requests only after it has seen req low once. The synchronizer comes
    // out of reset high to keep its own reset value from counting as that low.
    sync2 #(.RESET_VALUE(1)) req_sync (.clk(clk), .rst(rst), .d(req), .q(req_seen));
    reg          armed;
    reg          busy;
    reg [CW-1:0] count;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            armed     <= 1'b0;
            busy      <= 1'b0;
            count     <= {CW{1'b0}};
            ack       <= 1'b0;
            reg_req   <= 1'b0;
            reg_we    <= 1'b0;
            reg_addr  <= 12'd0;
            reg_wdata <= 32'd0;
        end else begin
            reg_req <= 1'b0;

            // release the acknowledge once the request has gone
            if (!req_seen) begin
                armed <= 1'b1;
                ack   <= 1'b0;
            end

            // issue one strobe per request
            if (armed && req_seen && !ack && !busy) begin
                reg_req   <= 1'b1;
                reg_we    <= we;
                reg_addr  <= addr;
                reg_wdata <= wdata;
                busy      <= 1'b1;
                count     <= {CW{1'b0}};
            end

            // acknowledge RD_LAT cycles after the strobe
            if (busy) begin
                count <= count + 1'b1;
                if (count == LAST) begin
                    ack       <= 1'b1;
                    busy      <= 1'b0;
                end
            end
        end
    end

    // Keep the tag and read data out of the reset. The launch side takes them two of its own
    // edges after it first saw the acknowledge, and a reset in between must not change them.
    always @(posedge clk) begin
        if (armed && req_seen && !ack && !busy)
            ack_tag <= tag;
        if (busy && count == LAST)
            ack_rdata <= reg_rdata;
    end

endmodule
