// ============================================================================
// csc_top_frame.sv
// Shutter, frame closing, drain, pending falls and dead time
// ============================================================================

module csc_top_frame (
    input  logic        clk_det,
    input  logic        rst_det_n,

    // east edge inputs
    input  logic        shutter,
    input  logic        strip_strobe,

    // shutter at the strips
    output logic [3:0]  strip_shutter,

    // readout engine
    input  logic        engine_done,
    output logic        readout_running,
    output logic        sweep_running,

    // state for the registers and rebin pipelines
    output logic        shutter_sent,
    output logic        shutter_sent_delayed,
    output logic        drain_running,
    output logic        count_enable,
    output logic [7:0]  frame_status,
    output logic [31:0] dead_time,
    output logic        frame_lost
);

    logic       shutter_pin;
    logic       shutter_pin_delayed;
    logic       closing;
    logic       fall;
    logic [4:0] drain_count;
    logic [3:0] pending;
    logic [4:0] pending_total;
    logic       start_drain;
    logic [3:0] shutter_first;
    logic [1:0] open_chain;
    logic       open_captured;
    logic       masked_captured;
    logic       dead_slot;

    // ------------------------------------------------------------------------
    // Shutter pin
    // ------------------------------------------------------------------------
    always_ff @(posedge clk_det or negedge rst_det_n) begin
        if (!rst_det_n) begin
            shutter_pin         <= 1'b0;
            shutter_pin_delayed <= 1'b0;
        end else begin
            shutter_pin         <= shutter;
            shutter_pin_delayed <= shutter_pin;
        end
    end

    assign fall         = shutter_pin_delayed & ~shutter_pin;
    assign shutter_sent = shutter_pin & ~closing;

    // ------------------------------------------------------------------------
    // Shutter stations
    // ------------------------------------------------------------------------

    // Four equal chains of two stations, one chain per strip, so every strip
    // captures the same shutter value with the same row. Each station is an
    // instance of its own, because synthesis merges equal registers within
    // one module and would leave a single chain for all four strips.
    for (genvar strip = 0; strip < 4; strip++) begin : g_shutter
        csc_top_station #(
            .WIDTH (1)
        ) u_first (
            .clk_det   (clk_det),
            .rst_det_n (rst_det_n),
            .bus_in    (shutter_sent),
            .bus_out   (shutter_first[strip])
        );

        csc_top_station #(
            .WIDTH (1)
        ) u_second (
            .clk_det   (clk_det),
            .rst_det_n (rst_det_n),
            .bus_in    (shutter_first[strip]),
            .bus_out   (strip_shutter[strip])
        );
    end

    assign shutter_sent_delayed = shutter_first[3];

    // ------------------------------------------------------------------------
    // Frame state
    // ------------------------------------------------------------------------

    // A fall while the flag is set waits as a pending frame. The readout that
    // ends with frames pending starts the next drain on the same edge.
    assign pending_total = {1'b0, pending} + {4'd0, fall};
    assign start_drain   = closing ? (engine_done & (pending_total != 5'd0)) : fall;

    always_ff @(posedge clk_det or negedge rst_det_n) begin
        if (!rst_det_n) begin
            closing         <= 1'b1;
            sweep_running   <= 1'b1;
            readout_running <= 1'b0;
            drain_running   <= 1'b0;
            drain_count     <= '0;
            pending         <= '0;
            frame_lost      <= 1'b0;
        end else begin
            frame_lost <= 1'b0;
            if (start_drain) begin
                closing         <= 1'b1;
                drain_running   <= 1'b1;
                drain_count     <= 5'd31;
                sweep_running   <= 1'b0;
                readout_running <= 1'b0;
            end else if (drain_running) begin
                drain_count <= drain_count - 5'd1;
                if (drain_count == 5'd0) begin
                    drain_running   <= 1'b0;
                    readout_running <= 1'b1;
                end
            end else if (engine_done) begin
                closing         <= 1'b0;
                sweep_running   <= 1'b0;
                readout_running <= 1'b0;
            end

            if (closing & engine_done & (pending_total != 5'd0)) begin
                pending <= pending_total[3:0] - 4'd1;
            end else if (closing & fall) begin
                if (pending == 4'd15) begin
                    frame_lost <= 1'b1;
                end else begin
                    pending <= pending + 4'd1;
                end
            end
        end
    end

    assign frame_status = {pending, sweep_running, readout_running, drain_running, closing};

    // Events that reach the rebin pipelines after the drain are dropped.
    always_ff @(posedge clk_det or negedge rst_det_n) begin
        if (!rst_det_n) begin
            count_enable <= 1'b0;
        end else begin
            count_enable <= ~sweep_running & ~readout_running;
        end
    end

    // ------------------------------------------------------------------------
    // Dead time
    // ------------------------------------------------------------------------

    // The unmasked pin runs through a chain as long as the shutter's, so a
    // slot is dead when strip 3 captures the pin high with the mask set.
    // The slot is taken from strip 3's own strobe output, which follows its
    // capture by one cycle, because the row strobe pin lies north of the
    // partition and no top net crosses it. Both shutter values are held one
    // cycle to match.
    always_ff @(posedge clk_det or negedge rst_det_n) begin
        if (!rst_det_n) begin
            open_chain      <= '0;
            open_captured   <= 1'b0;
            masked_captured <= 1'b0;
            dead_slot       <= 1'b0;
            dead_time       <= '0;
        end else begin
            open_chain      <= {open_chain[0], shutter_pin};
            open_captured   <= open_chain[1];
            masked_captured <= ~strip_shutter[3];
            dead_slot       <= strip_strobe & open_captured & masked_captured;
            dead_time       <= dead_time + {31'd0, dead_slot};
        end
    end

endmodule
