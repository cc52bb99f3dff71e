// ============================================================================
// csc_top_reset_station.sv
// Detector reset release stage placed beside its load
// ============================================================================

module csc_top_reset_station (
    input  logic clk_det,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic stage;

    always_ff @(posedge clk_det or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage <= 1'b0;
        end else begin
            stage <= 1'b1;
        end
    end

    // The stage is a scan register, so test mode passes the incoming reset
    // around it. Its output would otherwise toggle during shift and reset
    // the load.
    assign reset_out_n = test_mode ? reset_in_n : stage;

endmodule
