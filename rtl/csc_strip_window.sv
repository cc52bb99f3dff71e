// ============================================================================
// csc_strip_window.sv
// Three-row pixel window and evaluation sequencing
// ============================================================================

module csc_strip_window #(
    parameter int COLUMNS_PER_CYCLE = 16
) (
    input  logic             clk_det,
    input  logic             rst_det_n,
    input  logic             scan_en,
    input  logic             strobe_q,
    input  logic [15:0][7:0] input_pixels,
    input  logic [3:0]       input_row,
    input  logic             input_shutter,
    input  logic [7:0]       noise_floor,
    input  logic [7:0]       west_pixel_in,
    input  logic             west_strobe_in,
    input  logic [7:0]       east_pixel_in,
    input  logic             east_strobe_in,
    output logic [17:0][7:0] above,
    output logic [17:0][7:0] centre,
    output logic [17:0][7:0] below,
    output logic             eval_active,
    output logic             eval_pass,
    output logic [3:0]       eval_row,
    output logic             centre_shutter,
    output logic             west_block,
    output logic             east_block
);

    localparam int   PASSES    = (16 + COLUMNS_PER_CYCLE - 1) / COLUMNS_PER_CYCLE;
    localparam logic LAST_PASS = 1'(PASSES - 1);

    logic             tail_pending;
    logic             tail_shift;
    logic             window_shift;
    logic             window_clk;
    logic             below_tracks_input;
    logic             below_refresh;
    logic             below_clk;
    logic             keep_row;
    logic [17:0][7:0] incoming;
    logic [17:0][7:0] floored;
    logic             below_shutter;
    logic             above_west;
    logic             above_east;
    logic             centre_west;
    logic             centre_east;
    logic             below_west;
    logic             below_east;

    // ------------------------------------------------------------------------
    // Shift control
    // ------------------------------------------------------------------------

    // Row 15 is evaluated again with a zero row below once row 14 has
    // finished its last pass. A strobe in the same cycle takes precedence.
    assign tail_shift   = tail_pending & eval_active & (eval_pass == LAST_PASS);
    assign window_shift = strobe_q | tail_shift;

    csc_clock_gate u_window_gate (
        .clk         (clk_det),
        .enable      (window_shift | ~rst_det_n),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    // ------------------------------------------------------------------------
    // Incoming row
    // ------------------------------------------------------------------------

    assign incoming[0]    = west_pixel_in;
    assign incoming[16:1] = input_pixels;
    assign incoming[17]   = east_pixel_in;

    // The bottom row is floored again on every edge while the input register
    // still holds its row, so it enters the centre row floored with the
    // NOISE_FLOOR in force at the shift. Configuration changes only while
    // acquisition is idle and reaches the strip before the first row captured
    // with the shutter high, so every row of a counted window is floored with
    // the floor in force when it is evaluated, even if some of its rows were
    // captured before the change.
    always_ff @(posedge clk_det or negedge rst_det_n) begin
        if (!rst_det_n) begin
            below_tracks_input <= 1'b0;
        end else if (strobe_q) begin
            below_tracks_input <= 1'b1;
        end else if (tail_shift) begin
            below_tracks_input <= 1'b0;
        end
    end

    assign below_refresh = window_shift | below_tracks_input;
    assign keep_row      = strobe_q | (below_tracks_input & ~tail_shift);

    csc_clock_gate u_below_gate (
        .clk         (clk_det),
        .enable      (below_refresh | ~rst_det_n),
        .test_enable (scan_en),
        .gated_clk   (below_clk)
    );

    // Noise floor, and the zero row on a tail shift
    always_comb begin
        for (int i = 0; i < 18; i++) begin
            if (keep_row && (incoming[i] > noise_floor)) begin
                floored[i] = incoming[i];
            end else begin
                floored[i] = 8'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Window rows
    // ------------------------------------------------------------------------

    always_ff @(posedge window_clk) begin
        above  <= centre;
        centre <= below;
    end

    // The bottom row is cleared by reset so that row 0 always sees a zero
    // row above it. After that the tail shift keeps it true every frame.
    always_ff @(posedge below_clk or negedge rst_det_n) begin
        if (!rst_det_n) begin
            below <= '0;
        end else begin
            below <= floored;
        end
    end

    always_ff @(posedge window_clk) begin
        if (strobe_q) begin
            eval_row <= input_row - 4'd1;
        end else begin
            eval_row <= 4'd15;
        end
    end

    // ------------------------------------------------------------------------
    // Row flags
    // ------------------------------------------------------------------------

    always_ff @(posedge window_clk or negedge rst_det_n) begin
        if (!rst_det_n) begin
            below_shutter  <= 1'b0;
            centre_shutter <= 1'b0;
            below_west     <= 1'b0;
            below_east     <= 1'b0;
            centre_west    <= 1'b0;
            centre_east    <= 1'b0;
            above_west     <= 1'b0;
            above_east     <= 1'b0;
        end else begin
            below_shutter  <= strobe_q & input_shutter;
            centre_shutter <= below_shutter;
            below_west     <= strobe_q & ~west_strobe_in;
            below_east     <= strobe_q & ~east_strobe_in;
            centre_west    <= below_west;
            centre_east    <= below_east;
            above_west     <= centre_west;
            above_east     <= centre_east;
        end
    end

    assign west_block = above_west | centre_west | below_west;
    assign east_block = above_east | centre_east | below_east;

    // ------------------------------------------------------------------------
    // Evaluation passes
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_det or negedge rst_det_n) begin
        if (!rst_det_n) begin
            eval_active  <= 1'b0;
            eval_pass    <= 1'b0;
            tail_pending <= 1'b0;
        end else if (strobe_q) begin
            eval_active  <= (input_row != 4'd0);
            eval_pass    <= 1'b0;
            tail_pending <= (input_row == 4'd15);
        end else if (tail_shift) begin
            eval_active  <= 1'b1;
            eval_pass    <= 1'b0;
            tail_pending <= 1'b0;
        end else if (eval_active) begin
            if (eval_pass == LAST_PASS) begin
                eval_active <= 1'b0;
                eval_pass   <= 1'b0;
            end else begin
                eval_pass <= 1'b1;
            end
        end
    end

endmodule
