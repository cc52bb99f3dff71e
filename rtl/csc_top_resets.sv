// ============================================================================
// csc_top_resets.sv
// Reset synchronizers for both clock domains
// ============================================================================

module csc_top_resets (
    input  logic clk_det,
    input  logic rst_det_n,
    input  logic clk_ahb,
    input  logic rst_ahb_n,
    input  logic test_mode,
    output logic detector_sync_reset_n,
    output logic detector_reset_n,
    output logic detector_bridge_reset_n,
    output logic ahb_reset_n,
    output logic ahb_bridge_reset_n,
    output logic detector_in_reset_ahb
);

    logic ahb_reset_det_n;
    logic detector_reset_ahb_n;
    logic ahb_running_det;
    logic detector_running_ahb;
    logic ahb_seen_det_n;
    logic detector_seen_ahb_n;

    // ------------------------------------------------------------------------
    // Detector domain
    // ------------------------------------------------------------------------
    csc_reset_sync u_detector_reset (
        .clk           (clk_det),
        .async_reset_n (rst_det_n),
        .test_mode     (test_mode),
        .sync_reset_n  (detector_sync_reset_n)
    );

    // Every partition takes its reset through one station placed beside it.
    // The top's own detector logic gets the same stage here, so the whole
    // domain leaves reset on one edge.
    csc_top_reset_station u_detector_station (
        .clk_det     (clk_det),
        .reset_in_n  (detector_sync_reset_n),
        .test_mode   (test_mode),
        .reset_out_n (detector_reset_n)
    );

    csc_reset_sync u_ahb_reset_det (
        .clk           (clk_det),
        .async_reset_n (rst_ahb_n),
        .test_mode     (test_mode),
        .sync_reset_n  (ahb_reset_det_n)
    );

    // ------------------------------------------------------------------------
    // AHB domain
    // ------------------------------------------------------------------------
    csc_reset_sync u_ahb_reset (
        .clk           (clk_ahb),
        .async_reset_n (rst_ahb_n),
        .test_mode     (test_mode),
        .sync_reset_n  (ahb_reset_n)
    );

    csc_reset_sync u_detector_reset_ahb (
        .clk           (clk_ahb),
        .async_reset_n (rst_det_n),
        .test_mode     (test_mode),
        .sync_reset_n  (detector_reset_ahb_n)
    );

    // ------------------------------------------------------------------------
    // Bridge halves
    // ------------------------------------------------------------------------

    // Each half of the bridge reads the other domain's reset as data, so it
    // takes that reset through one more two-stage synchronizer, which asserts
    // it on its own clock edge. A half is cleared on that edge together with
    // the registers that read it, and never from an edge of the other clock.
    csc_sync u_ahb_state_det (
        .clk      (clk_det),
        .reset_n  (1'b1),
        .async_in (ahb_reset_det_n),
        .sync_out (ahb_running_det)
    );

    csc_sync u_detector_state_ahb (
        .clk      (clk_ahb),
        .reset_n  (1'b1),
        .async_in (detector_reset_ahb_n),
        .sync_out (detector_running_ahb)
    );

    assign ahb_seen_det_n      = test_mode ? ahb_reset_det_n : ahb_running_det;
    assign detector_seen_ahb_n = test_mode ? detector_reset_ahb_n : detector_running_ahb;

    // Each half of the bridge is held while either domain is in reset, so a
    // reset of one domain alone never leaves a request half done.
    assign detector_bridge_reset_n = detector_reset_n & ahb_seen_det_n;
    assign ahb_bridge_reset_n      = ahb_reset_n & detector_seen_ahb_n;
    assign detector_in_reset_ahb   = ~detector_seen_ahb_n;

endmodule
