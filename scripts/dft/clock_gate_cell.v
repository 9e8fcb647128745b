// Model of the kit's clock gate for the netlist simulation

module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    // The Liberty file gives this cell as a statetable, which read_liberty
    // leaves out, so the latch is written here.
    reg enable_latch;

    /* verilator lint_off LATCH */
    always @(*) begin
        if (!CLK) enable_latch = GATE | SCE;
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
