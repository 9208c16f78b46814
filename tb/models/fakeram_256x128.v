// ------------------------------------------------------------------
// fakeram_256x128.v: simulation model of the 256x128 SRAM
// ------------------------------------------------------------------

// Bank enables counted at the ports, for the testbench's checks. Packages
// are SystemVerilog, and the four-state and scan shift simulations read this
// file as Verilog-2005.
`ifdef SYSTEMVERILOG
// Kept out of activity traces, whose readers take one top instance only.
// verilator tracing_off
package fakeram_activity;
    int reads  = 0;
    int writes = 0;
endpackage
// verilator tracing_on
`endif

module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg        [127:0] memory [0:255];

    // A write replaces the word, and a read in the same cycle returns the old word.
    // The output is unknown after an edge without chip enable.
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

`ifdef SYSTEMVERILOG
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                fakeram_activity::writes = fakeram_activity::writes + 1;
            end else begin
                fakeram_activity::reads = fakeram_activity::reads + 1;
            end
        end
    end
`endif

endmodule
