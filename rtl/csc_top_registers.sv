// ============================================================================
// csc_top_registers.sv
// Detector-domain registers and detector side of the bridge
// ============================================================================

module csc_top_registers (
    input  logic             clk_det,
    input  logic             detector_reset_n,
    input  logic             bridge_reset_n,
    input  logic             scan_en,

    // bridge from the AHB domain
    input  logic             bridge_request,
    input  logic [10:0]      bridge_address,
    input  logic             bridge_write,
    input  logic [31:0]      bridge_write_data,
    output logic             bridge_acknowledge,
    output logic [31:0]      bridge_read_data,
    output logic             bridge_error,

    // acquisition state
    input  logic             shutter_sent,
    input  logic             shutter_sent_delayed,
    input  logic             drain_running,
    input  logic [7:0]       frame_status,
    input  logic [31:0]      dead_time,

    // status pulses
    input  logic [3:0]       west_mismatch,
    input  logic [3:0]       east_mismatch,
    input  logic [3:0]       queue_overflow,
    input  logic             frame_lost,

    // configuration
    output logic [7:0]       noise_floor,
    output logic [3:0][10:0] thresholds,

    // trim table access
    output logic             trim_go,
    output logic [9:0]       trim_address,
    output logic             trim_write,
    output logic [31:0]      trim_write_data,
    input  logic             trim_done,
    input  logic [31:0]      trim_read_data
);

    logic        request_sync;
    logic        trim_busy;
    logic        start;
    logic        is_noise_floor;
    logic        is_threshold;
    logic        is_errors;
    logic        is_dead_time;
    logic        is_frame;
    logic        is_trim;
    logic        is_config;
    logic        refuse;
    logic        hold;
    logic        perform;
    logic        register_write;
    logic        answer;
    logic        acknowledge_next;
    logic        acknowledge_free;
    logic [12:0] errors;
    logic [12:0] error_set;
    logic [12:0] error_clear;
    logic [31:0] register_value;
    logic        trim_clk;

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------
    csc_sync u_request_sync (
        .clk      (clk_det),
        .reset_n  (bridge_reset_n),
        .async_in (bridge_request),
        .sync_out (request_sync)
    );

    assign start          = request_sync & ~bridge_acknowledge & ~trim_busy;
    assign is_noise_floor = (bridge_address == 11'h004);
    assign is_threshold   = (bridge_address >= 11'h005) & (bridge_address <= 11'h008);
    assign is_errors      = (bridge_address == 11'h00C);
    assign is_dead_time   = (bridge_address == 11'h00D);
    assign is_frame       = (bridge_address == 11'h00E);
    assign is_trim        = bridge_address[10];
    assign is_config      = is_noise_floor | is_threshold | is_trim;

    // Configuration is refused while the shutter goes to the strips and held
    // through the drain. The delayed copy covers the edge between a fall and
    // the start of its drain.
    assign refuse         = start & is_config & shutter_sent;
    assign hold           = is_config & (shutter_sent_delayed | drain_running);
    assign perform        = start & ~refuse & ~hold;
    assign register_write = perform & ~is_trim & bridge_write;

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------
    always_comb begin
        register_value = '0;
        if (is_noise_floor) begin
            register_value[7:0] = noise_floor;
        end
        if (is_threshold) begin
            register_value[10:0] = thresholds[bridge_address[1:0] - 2'd1];
        end
        if (is_errors) begin
            register_value[12:0] = errors;
        end
        if (is_dead_time) begin
            register_value = dead_time;
        end
        if (is_frame) begin
            register_value[7:0] = frame_status;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge
    // ------------------------------------------------------------------------
    assign answer = refuse | (perform & ~is_trim) | (trim_busy & trim_done);

    always_comb begin
        if (answer) begin
            acknowledge_next = 1'b1;
        end else if (bridge_acknowledge & ~request_sync) begin
            acknowledge_next = 1'b0;
        end else begin
            acknowledge_next = bridge_acknowledge;
        end
    end

    always_ff @(posedge clk_det or negedge bridge_reset_n) begin
        if (!bridge_reset_n) begin
            bridge_acknowledge <= 1'b0;
            acknowledge_free   <= 1'b0;
            trim_busy          <= 1'b0;
            trim_go            <= 1'b0;
        end else begin
            bridge_acknowledge <= acknowledge_next;
            acknowledge_free   <= ~acknowledge_next;
            trim_go            <= perform & is_trim;
            if (perform & is_trim) begin
                trim_busy <= 1'b1;
            end else if (trim_busy & trim_done) begin
                trim_busy <= 1'b0;
            end
        end
    end

    // Read data and error have no reset, and load only with an acknowledge
    // that rises from low. acknowledge_free is ~bridge_acknowledge, except
    // that a reset clears it, so a detector reset never moves them under an
    // acknowledge that the AHB side is still taking.
    always_ff @(posedge clk_det) begin
        if (answer & acknowledge_free) begin
            bridge_error     <= refuse;
            bridge_read_data <= (perform & ~is_trim) ? register_value :
                                (trim_busy & trim_done) ? trim_read_data : '0;
        end
    end

    // ------------------------------------------------------------------------
    // Trim request
    // ------------------------------------------------------------------------
    csc_clock_gate u_trim_gate (
        .clk         (clk_det),
        .enable      (perform & is_trim),
        .test_enable (scan_en),
        .gated_clk   (trim_clk)
    );

    always_ff @(posedge trim_clk) begin
        trim_address    <= bridge_address[9:0];
        trim_write      <= bridge_write;
        trim_write_data <= bridge_write_data;
    end

    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_det or negedge detector_reset_n) begin
        if (!detector_reset_n) begin
            noise_floor <= '0;
            thresholds  <= '0;
        end else if (register_write) begin
            if (is_noise_floor) begin
                noise_floor <= bridge_write_data[7:0];
            end
            if (is_threshold) begin
                thresholds[bridge_address[1:0] - 2'd1] <= bridge_write_data[10:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sticky errors
    // ------------------------------------------------------------------------

    // A bit set and cleared on the same edge stays set.
    assign error_set   = {frame_lost, queue_overflow, east_mismatch, west_mismatch};
    assign error_clear = (register_write & is_errors) ? bridge_write_data[12:0] : 13'd0;

    always_ff @(posedge clk_det or negedge detector_reset_n) begin
        if (!detector_reset_n) begin
            errors <= '0;
        end else begin
            errors <= (errors & ~error_clear) | error_set;
        end
    end

endmodule
