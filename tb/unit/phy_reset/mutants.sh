#!/usr/bin/env bash
# PHY reset testbench against broken versions of the module
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
base="$root/build/tb/phy_reset/mutants"
caught=0
missed=0
mkdir -p "$base"

# Write one broken module from stdin into its own RTL folder
prepare() {
    rm -rf "$base/$1"
    mkdir -p "$base/$1/rtl/safety"
    cat > "$base/$1/rtl/safety/phy_reset.v"
}

run_mutant() {
    local name=$1
    PHY_RESET_RTL="$base/$name/rtl" PHY_RESET_OUT="$base/$name/build" "$root/tb/unit/phy_reset/run.sh" > "$base/$name/log" 2>&1
    local fails
    fails=$(grep -c '  FAIL  ' "$base/$name/log")
    if [ "$fails" -eq 0 ]; then
        echo "mutant $name: not caught, $(tail -1 "$base/$name/log")"
        missed=$((missed + 1))
    else
        echo "mutant $name: caught, $(tail -1 "$base/$name/log"), first failures:"
        grep '  FAIL  ' "$base/$name/log" | head -3
        caught=$((caught + 1))
    fi
}

# Half the pulse
prepare half_pulse <<'VERILOG'
module phy_reset #(parameter WIDTH_LOG2 = 20) (input clk, input rst, input host_reset, output reg phy_rst_n);
    reg [WIDTH_LOG2-2:0] count;
    reg last;
    always @(posedge clk) last <= host_reset;
    always @(posedge clk or posedge rst)
        if (rst) begin count <= 0; phy_rst_n <= 1'b0; end
        else if (host_reset && !last) begin count <= 0; phy_rst_n <= 1'b0; end
        else if (!phy_rst_n) begin count <= count + 1'b1; if (&count) phy_rst_n <= 1'b1; end
endmodule
VERILOG
run_mutant half_pulse

# Request taken as a level, so a held request holds the PHY in reset
prepare level_request <<'VERILOG'
module phy_reset #(parameter WIDTH_LOG2 = 20) (input clk, input rst, input host_reset, output reg phy_rst_n);
    reg [WIDTH_LOG2-1:0] count;
    always @(posedge clk or posedge rst)
        if (rst) begin count <= 0; phy_rst_n <= 1'b0; end
        else if (host_reset) begin count <= 0; phy_rst_n <= 1'b0; end
        else if (!phy_rst_n) begin count <= count + 1'b1; if (&count) phy_rst_n <= 1'b1; end
endmodule
VERILOG
run_mutant level_request

# A request during a pulse is ignored
prepare no_restart <<'VERILOG'
module phy_reset #(parameter WIDTH_LOG2 = 20) (input clk, input rst, input host_reset, output reg phy_rst_n);
    reg [WIDTH_LOG2-1:0] count;
    reg last;
    always @(posedge clk) last <= host_reset;
    always @(posedge clk or posedge rst)
        if (rst) begin count <= 0; phy_rst_n <= 1'b0; end
        else if (host_reset && !last && phy_rst_n) begin count <= 0; phy_rst_n <= 1'b0; end
        else if (!phy_rst_n) begin count <= count + 1'b1; if (&count) phy_rst_n <= 1'b1; end
endmodule
VERILOG
run_mutant no_restart

# Release waits for a lock input, which the bench never drives
prepare lock_input <<'VERILOG'
module phy_reset #(parameter WIDTH_LOG2 = 20) (input clk, input rst, input host_reset, input locked,
                                              output reg phy_rst_n);
    reg [WIDTH_LOG2-1:0] count;
    reg last;
    always @(posedge clk) last <= host_reset;
    always @(posedge clk or posedge rst)
        if (rst) begin count <= 0; phy_rst_n <= 1'b0; end
        else if (host_reset && !last) begin count <= 0; phy_rst_n <= 1'b0; end
        else if (!phy_rst_n) begin
            if (!(&count)) count <= count + 1'b1;
            else if (locked) phy_rst_n <= 1'b1;
        end
endmodule
VERILOG
run_mutant lock_input

# Count starts eight cycles late after the osc reset
prepare late_start <<'VERILOG'
module phy_reset #(parameter WIDTH_LOG2 = 20) (input clk, input rst, input host_reset, output reg phy_rst_n);
    reg [WIDTH_LOG2:0] count;
    reg last;
    always @(posedge clk) last <= host_reset;
    always @(posedge clk or posedge rst)
        if (rst) begin count <= {(WIDTH_LOG2+1){1'b1}} - 7; phy_rst_n <= 1'b0; end
        else if (host_reset && !last) begin count <= 0; phy_rst_n <= 1'b0; end
        else if (!phy_rst_n) begin
            count <= count + 1'b1;
            if (count == (1 << WIDTH_LOG2) - 1) phy_rst_n <= 1'b1;
        end
endmodule
VERILOG
run_mutant late_start

echo "$caught passed, $missed failed"
[ "$missed" -eq 0 ]
