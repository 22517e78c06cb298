// PHY reset pulse

module phy_reset #(
    parameter WIDTH_LOG2 = 20
) (
    input      clk,
    input      rst,
    input      host_reset,
    output reg phy_rst_n
);

    reg [WIDTH_LOG2-1:0] count;

    // Sample the request without a reset, so that a request already high when rst falls is not
    // taken for an edge
    reg host_reset_last;
    always @(posedge clk)
        host_reset_last <= host_reset;

    wire restart = host_reset && !host_reset_last;

    // Count the pulse, restart it on a new request
    always @(posedge clk or posedge rst) begin
        if (rst) begin
            count     <= {WIDTH_LOG2{1'b0}};
            phy_rst_n <= 1'b0;
        end else if (restart) begin
            count     <= {WIDTH_LOG2{1'b0}};
            phy_rst_n <= 1'b0;
        end else if (!phy_rst_n) begin
            count <= count + 1'b1;
            if (&count)
                phy_rst_n <= 1'b1;
        end
    end

endmodule
