// Clock gate cell model
module sky130_fd_sc_hd__sdlclkp_4 (
    GCLK,
    SCE,
    GATE,
    CLK
);

    output GCLK;
    input  SCE;
    input  GATE;
    input  CLK;

    reg enable_q;

    // hold the enable while the clock is high
    always_latch begin
        if (!CLK) begin
            enable_q = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_q;

endmodule
