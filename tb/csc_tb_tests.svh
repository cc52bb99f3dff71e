// ============================================================================
// csc_tb_tests.svh
// Test sequences of the csc_top testbench
// ============================================================================

    // ========================================================================
    // Directed scans
    // ========================================================================

    // A lone pixel of one value at the same column of every strip
    function automatic void put_lone(csc_scan scan, int row, int column, int value);
        for (int s = 0; s < STRIPS; s++) scan.pixels[row][s * COLUMNS + column] = value;
    endfunction

    // Queue a scan so that it is the next one to start at row 0, and return
    // the edge on which its row 0 is captured.
    task automatic queue_scan(csc_scan scan, output longint row0_edge);
        while (scan_queue.size() > 0 || matrix_row == 0 || !matrix_on) @(negedge clk_det);
        scan_queue.push_back(scan);
        row0_edge = row_capture(0);
    endtask

    // Trim words for every pixel that a scan drives above zero
    task automatic write_trims_for(csc_scan scan, logic [31:0] word);
        for (int r = 0; r < ROWS; r++) begin
            for (int g = 0; g < MATRIX_COLUMNS; g++) begin
                if (scan.pixels[r][g] > 0) reg_write(trim_address(g / COLUMNS, r * COLUMNS + g % COLUMNS), word);
            end
        end
    endtask

    function automatic void clear_written();
        foreach (written[s, r, c]) begin
            written[s][r][c]     = 0;
            written_bin[s][r][c] = -1;
        end
    endfunction

    function automatic void clear_latency();
        foreach (latency_of[s, r, c]) latency_of[s][r][c] = -1;
        max_latency = 0;
        min_latency = 1 << 30;
    endfunction

    // ========================================================================
    // Measurements
    // ========================================================================

    real figure_events_per_cycle;
    int  figure_event_latency;
    int  figure_shutter_latency;

    // Burst: every strip has eight winners in one row
    task automatic measure_burst();
        csc_scan scan = new();
        longint row0;
        int row = 6;

        for (int g = 0; g < MATRIX_COLUMNS; g++) scan.pixels[row][g] = (g % 2 == 0) ? 100 : 40;
        queue_scan(scan, row0);
        shutter_at(row0 - 8, 1'b1);
        first_event_write = -1;
        last_event_write  = -1;
        event_writes      = 0;
        wait_edge(row0 + ROWS * row_spacing);
        shutter = 1'b0;
        wait_frames_done();

        if (event_writes != 32 || first_event_write < 0) begin
            fail($sformatf("burst gave %0d histogram writes, expected 32", event_writes));
            figure_events_per_cycle = 0.0;
        end else begin
            figure_events_per_cycle = real'(event_writes) / (4.0 * real'(last_event_write - first_event_write + 1));
        end
        $display("FIGURE events_per_cycle %0.3f", figure_events_per_cycle);
    endtask

    // Lone events in the given rows and columns of every strip. Rows are
    // taken two at a time, eight rows apart, so that no two winners meet.
    task automatic measure_lone(int rows [$], int columns [$], output int worst);
        csc_scan scan;
        longint row0;
        longint open_edge;

        clear_latency();
        open_edge = -1;
        foreach (columns[ci]) begin
            scan = new();
            foreach (rows[ri]) put_lone(scan, rows[ri], columns[ci], 120 + 2 * ri);
            queue_scan(scan, row0);
            if (open_edge < 0) begin
                open_edge = row0 - 8;
                shutter_at(open_edge, 1'b1);
            end
        end
        wait_edge(row0 + ROWS * row_spacing + 4);
        shutter = 1'b0;
        wait_frames_done();

        worst = 0;
        foreach (columns[ci]) begin
            foreach (rows[ri]) begin
                int r = rows[ri];
                int c = columns[ci];
                int expected = (r == ROWS - 1) ? 14 : 13;
                for (int s = 0; s < STRIPS; s++) begin
                    if (latency_of[s][r][c] < 0) begin
                        fail($sformatf("lone event strip %0d row %0d column %0d never written", s, r, c));
                    end else begin
                        if (latency_of[s][r][c] > worst) worst = latency_of[s][r][c];
                        if (latency_of[s][r][c] != expected) begin
                            fail($sformatf("lone event strip %0d row %0d column %0d latency %0d, expected %0d", s, r, c, latency_of[s][r][c], expected));
                        end
                        if (latency_of[s][r][c] != latency_of[0][r][c]) begin
                            fail($sformatf("lone event row %0d column %0d latency differs between strip 0 and strip %0d", r, c, s));
                        end
                    end
                end
            end
        end
    endtask

    // A pin change first sampled on edge 1 reaches every strip's row capture
    // on edge 4.
    localparam int SHUTTER_EDGES = 4;

    // Shutter edges moved over a full row slot against rows with lone
    // winners. A rise is first sampled d edges before the capture of row 4,
    // a fall d edges before the capture of row 11; rows 3, 5, 10 and 12 hold
    // winners too, so the first and last rows of every frame are seen.
    task automatic measure_shutter(output int latency);
        csc_scan scan;
        longint row0;
        int rise_latency;
        int fall_latency;
        bit counted;
        bit agree;

        rise_latency = -1;
        fall_latency = -1;
        for (int d = 0; d < 8; d++) begin
            scan = new();
            put_lone(scan, 3, 2, 90);
            put_lone(scan, 4, 6, 92);
            put_lone(scan, 5, 10, 94);
            put_lone(scan, 10, 2, 96);
            put_lone(scan, 11, 6, 98);
            put_lone(scan, 12, 10, 100);
            queue_scan(scan, row0);
            clear_written();
            shutter_at(row0 + 4 * row_spacing - d, 1'b1);
            shutter_at(row0 + 11 * row_spacing - d, 1'b0);
            wait_frames_done();

            // rise: row 4 is in the frame once the rise is early enough
            counted = written[0][4][6];
            agree = 1;
            for (int s = 1; s < STRIPS; s++) if (written[s][4][6] != counted) agree = 0;
            if (!agree) fail($sformatf("rise %0d edges before capture: strips disagree on row 4", d));
            if (counted && rise_latency < 0) rise_latency = d + 1;
            if (!counted && rise_latency >= 0) fail($sformatf("rise %0d edges before capture drops row 4 after an earlier rise counted it", d));

            // fall: row 11 leaves the frame once the fall is early enough
            counted = written[0][11][6];
            agree = 1;
            for (int s = 1; s < STRIPS; s++) if (written[s][11][6] != counted) agree = 0;
            if (!agree) fail($sformatf("fall %0d edges before capture: strips disagree on row 11", d));
            if (!counted && fall_latency < 0) fall_latency = d + 1;
            if (counted && fall_latency >= 0) fail($sformatf("fall %0d edges before capture keeps row 11 after an earlier fall dropped it", d));

            for (int s = 0; s < STRIPS; s++) begin
                if (written[s][3][2]) fail($sformatf("row 3 of strip %0d counted before the rise", s));
                if (!written[s][5][10] || !written[s][10][2]) fail($sformatf("rows 5 or 10 of strip %0d not counted", s));
                if (written[s][12][10]) fail($sformatf("row 12 of strip %0d counted after the fall", s));
            end
        end
        if (rise_latency < 0 || fall_latency < 0) begin
            fail("shutter change never reached the rows within a row slot");
            latency = 99;
        end else begin
            latency = (rise_latency > fall_latency) ? rise_latency : fall_latency;
            if (rise_latency != SHUTTER_EDGES || fall_latency != SHUTTER_EDGES) begin
                fail($sformatf("shutter rise seen from edge %0d and fall from edge %0d, expected edge %0d for both", rise_latency, fall_latency, SHUTTER_EDGES));
            end
        end
        note($sformatf("shutter rise seen from edge %0d, fall from edge %0d", rise_latency, fall_latency));
    endtask

    // ========================================================================
    // Workload
    // ========================================================================

    task automatic test_workload();
        int rows [$];
        int columns [$];

        start_up(reset_min_ns() + 1.0);
        check_errors("after start-up");
        random_config();
        write_all_trims(TRIMS_RANDOM);

        scan_source = SCANS_CLUSTERS;
        cluster_count_max = 14;
        for (int frame = 0; frame < 6; frame++) begin
            random_frame(random_range(2, 4), READY_HIGH);
            if (frame == 0) begin
                if (readout_cycles_seen == 0) fail("no readout with rdo_ready held high was measured");
                $display("FIGURE readout_cycles %0d", readout_cycles);
                if (readout_cycles != BEATS) fail($sformatf("readout took %0d cycles with rdo_ready high, expected %0d", readout_cycles, BEATS));
            end
            if (frame % 2 == 1) random_config();
            for (int i = 0; i < 16; i++) reg_write(trim_address(random_below(STRIPS), random_below(PIXELS)), random_trim());
        end
        check_dead_time("after the workload frames");
        check_errors("after the workload frames");
        check_frame_register("while idle");

        note("figures, on unity-gain thresholds that count every winner");
        scan_source = SCANS_ZERO;
        write_config(10, 0, 300, 600, 900);
        measure_burst();

        rows = '{0, 15};
        columns = '{0, 7, 8, 15};
        measure_lone(rows, columns, figure_event_latency);
        $display("FIGURE event_latency %0d", figure_event_latency);

        measure_shutter(figure_shutter_latency);
        $display("FIGURE shutter_latency %0d", figure_shutter_latency);

        note("a last frame of clusters closes the run");
        scan_source = SCANS_CLUSTERS;
        random_frame(2, READY_HIGH);
        check_dead_time("at the end");
        check_errors("at the end");
    endtask

    // ========================================================================
    // Lone-event latency in every row and column
    // ========================================================================

    task automatic test_latency();
        int rows [$];
        int columns [$];
        int worst;
        int overall;
        csc_scan scan;
        longint row0;
        longint row15;

        start_up(ahb_period_ns * 6.0);
        write_config(10, 0, 300, 600, 900);
        write_all_trims(TRIMS_UNITY);

        note("rows eight apart in one pass, every column");
        overall = 0;
        for (int first = 0; first < 8; first++) begin
            rows = '{first, first + 8};
            columns = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
            measure_lone(rows, columns, worst);
            if (worst > overall) overall = worst;
        end
        $display("FIGURE event_latency %0d", overall);

        note("shutter falling right after row 15, then the matrix stops");
        scan = new();
        put_lone(scan, 14, 3, 150);
        put_lone(scan, 15, 9, 160);
        put_lone(scan, 13, 12, 140);
        clear_latency();
        queue_scan(scan, row0);
        row15 = row0 + 15 * row_spacing;
        shutter_at(row0 - 4, 1'b1);
        shutter_at(row15 - 2, 1'b0);
        wait_edge(row15 + 2 * row_spacing);
        matrix_on = 0;
        wait_frames_done();
        for (int s = 0; s < STRIPS; s++) begin
            if (latency_of[s][15][9] != 14) fail($sformatf("row 15 event of strip %0d with the shutter falling after it: latency %0d", s, latency_of[s][15][9]));
        end

        note("matrix paused after row 14, row 15 sent later");
        matrix_start(capture_after(det_edge + 40));
        random_frame(1, READY_HIGH);
        check_errors("after the latency sweep");
    endtask

    // ========================================================================
    // Shutter edges over a row slot
    // ========================================================================

    task automatic test_shutter();
        int latency;

        start_up(reset_min_ns() + 3.0);
        write_config(10, 0, 300, 600, 900);
        write_all_trims(TRIMS_UNITY);
        measure_shutter(latency);
        $display("FIGURE shutter_latency %0d", latency);

        note("random edges with clusters, frames of one scan or less");
        scan_source = SCANS_CLUSTERS;
        for (int i = 0; i < 6; i++) begin
            shutter_at(det_edge + random_range(3, 20), 1'b1);
            wait_det(random_range(20, 200));
            shutter = 1'b0;
            wait_frames_done();
        end
        check_dead_time("after the shutter sweep");
    endtask

    // ========================================================================
    // Frames: short low pulses and reopening during the readout
    // ========================================================================

    task automatic test_frames();
        int pulses [3] = '{1, 3, 8};

        start_up(reset_min_ns() + 2.0);
        random_config();
        write_all_trims(TRIMS_RANDOM);
        scan_source = SCANS_CLUSTERS;
        cluster_count_max = 12;

        note("shutter low for 1, 3 and 8 cycles between frames that stay open");
        foreach (pulses[i]) begin
            ready_mode = (i == 1) ? READY_STALLS : READY_HIGH;
            shutter_at(det_edge + random_range(3, 12), 1'b1);
            wait_det(random_range(2, 3) * ROWS * row_spacing + random_below(8));
            shutter = 1'b0;
            wait_det(pulses[i]);
            shutter = 1'b1;
            // the pin stays high through the drain and readout
            wait_det(4);
            while (model.flag) @(negedge clk_det);
            wait_det(ROWS * row_spacing * 2 + random_below(8));
            shutter = 1'b0;
            wait_frames_done();
            check_dead_time($sformatf("after a %0d-cycle low pulse", pulses[i]));
        end

        note("reopening in the middle of the readout");
        ready_mode = READY_HIGH;
        shutter_at(det_edge + 5, 1'b1);
        wait_det(2 * ROWS * row_spacing);
        shutter = 1'b0;
        while (!model.reading) @(negedge clk_det);
        wait_det(random_range(100, 600));
        shutter = 1'b1;
        while (model.flag) @(negedge clk_det);
        wait_det(ROWS * row_spacing * 3);
        shutter = 1'b0;
        wait_frames_done();
        check_dead_time("after a reopening during the readout");
        check_errors("after the pulses");

        late_row_frame();
        check_dead_time("after a late row");
        check_errors("after a late row");
    endtask

    // ========================================================================
    // Falls while the flag is set
    // ========================================================================

    task automatic pulse_high(int high_cycles, int low_cycles);
        shutter = 1'b1;
        wait_det(high_cycles);
        shutter = 1'b0;
        wait_det(low_cycles);
    endtask

    task automatic test_pending();
        longint drain_to_clear;
        longint clear_edge;
        csc_scan scan;

        start_up(ahb_period_ns * 5.0);
        random_config();
        write_all_trims(TRIMS_RANDOM);
        scan_source = SCANS_CLUSTERS;

        note("two falls during a readout stalled by rdo_ready");
        ready_mode = READY_HIGH;
        shutter_at(det_edge + 7, 1'b1);
        wait_det(2 * ROWS * row_spacing);
        shutter = 1'b0;
        while (!model.reading) @(negedge clk_det);
        ready_mode = READY_LOW;
        wait_det(100);
        check_frame_register("during a stalled readout");
        pulse_high(20, 40);
        pulse_high(3, 40);
        check_frame_register("with two frames pending");
        ready_mode = READY_STALLS;
        wait_frames_done();
        check_frame_register("after the pending frames");

        note("the time from flag to last clear with rdo_ready high");
        ready_mode = READY_HIGH;
        shutter_at(det_edge + 9, 1'b1);
        wait_det(ROWS * row_spacing);
        shutter = 1'b0;
        wait_frames_done();
        drain_to_clear = model.flag_clear_edge - model.flag_set_edge;
        note($sformatf("flag set to last clear: %0d cycles", drain_to_clear));

        note("a fall on the edge that clears the flag, and one edge either side");
        scan_source = SCANS_ZERO;
        for (int shift = -1; shift <= 1; shift++) begin
            shutter_at(det_edge + 5, 1'b1);
            wait_det(ROWS * row_spacing);
            shutter = 1'b0;
            while (!model.flag) @(negedge clk_det);
            clear_edge = model.flag_set_edge + drain_to_clear;
            shutter_at(clear_edge - 30, 1'b1);
            shutter_at(clear_edge + shift, 1'b0);
            wait_det(6);
            if (model.last_clear_edge != clear_edge) begin
                fail($sformatf("last clear on edge %0d, expected on edge %0d as in the frame before", model.last_clear_edge, clear_edge));
            end
            wait_frames_done();
        end

        note("a fall during the clear sweep after a detector reset");
        assert_det_reset();
        #(reset_min_ns() + 1.0);
        release_det_reset();
        wait_det(10);
        matrix_start(det_edge + 2);
        wait_det(150);
        check_frame_register("during the clear sweep");
        pulse_high(12, 20);
        check_frame_register("with a fall during the clear sweep");
        wait_frames_done();

        note("sixteen falls during one stalled readout: fifteen pending, one lost");
        ready_mode = READY_HIGH;
        shutter_at(det_edge + 3, 1'b1);
        wait_det(ROWS * row_spacing);
        shutter = 1'b0;
        while (!model.reading) @(negedge clk_det);
        ready_mode = READY_LOW;
        for (int i = 0; i < 17; i++) pulse_high(2, 3);
        check_frame_register("with fifteen frames pending");
        check_errors("after a lost frame");
        reg_write(ADDR_ERRORS, 32'h0000_1000);
        check_errors("after clearing frame lost");
        ready_mode = READY_HIGH;
        wait_frames_done(400000);
        check_dead_time("after the pending frames");
    endtask

    // ========================================================================
    // Readout flow control and saturation
    // ========================================================================

    task automatic test_readout();
        csc_scan scan;
        longint row0;
        ready_mode_t modes [4] = '{READY_TOGGLE, READY_STALLS, READY_HIGH, READY_STALLS};

        start_up(reset_min_ns() + 5.0);
        random_config();
        write_all_trims(TRIMS_RANDOM);
        scan_source = SCANS_CLUSTERS;
        cluster_count_max = 16;

        foreach (modes[i]) random_frame(random_range(1, 3), modes[i]);
        $display("FIGURE readout_cycles %0d", readout_cycles);

        note("held low for long stretches, the whole frame waiting");
        shutter_at(det_edge + 4, 1'b1);
        wait_det(2 * ROWS * row_spacing);
        shutter = 1'b0;
        ready_mode = READY_LOW;
        while (!model.reading) @(negedge clk_det);
        wait_det(2000);
        if (beat_index != 0) fail("beats taken while rdo_ready was low");
        ready_mode = READY_STALLS;
        wait_frames_done();

        note("saturation at 65,535 from preloaded words");
        scan_source = SCANS_ZERO;
        write_config(10, 0, 200, 2047, 2047);
        scan = new();
        put_lone(scan, 2, 4, 100);
        put_lone(scan, 7, 9, 250);
        write_trims_for(scan, plain_trim(128));
        for (int s = 0; s < STRIPS; s++) begin
            request_preload(s, (2 * COLUMNS + 4) * 2, 32'h0007_FFFE);
            model.preload(s, (2 * COLUMNS + 4) * 2, 32'h0007_FFFE);
            request_preload(s, (7 * COLUMNS + 9) * 2, 32'hFFFF_FFFF);
            model.preload(s, (7 * COLUMNS + 9) * 2, 32'hFFFF_FFFF);
        end
        queue_scan(scan, row0);
        shutter_at(row0 - 4, 1'b1);
        queue_scan(scan, row0);
        queue_scan(scan, row0);
        wait_edge(row0 + ROWS * row_spacing);
        shutter = 1'b0;
        ready_mode = READY_TOGGLE;
        wait_frames_done();
        check_errors("after the readout tests");

        readout_patterns();
        check_errors("after the readout patterns");
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    // A detector-domain write cut by a reset at a chosen AHB cycle. Returns
    // the noise floor that must be read afterwards, or -1 for either value.
    task automatic reset_during_transfer(int cycle, bit det_reset, bit ahb_reset, int old_value, int new_value);
        logic [31:0] data;
        bit error;
        bit aborted;
        real fraction;
        logic [31:0] read_value;
        int deadline;

        fraction = real'(random_range(5, 95)) / 100.0;
        fork
            ahb_transfer(ADDR_NOISE_FLOOR, 1, 3'd2, 32'(new_value), data, error, aborted);
            begin
                @(negedge clk_ahb);
                repeat (cycle) @(posedge clk_ahb);
                #(ahb_period_ns * fraction);
                if (det_reset) assert_det_reset();
                if (ahb_reset) rst_ahb_n = 1'b0;
                #(reset_min_ns() + 0.5);
                if (ahb_reset) rst_ahb_n = 1'b1;
                #(det_period_ns * fraction);
                if (det_reset) release_det_reset();
            end
        join
        hsel   = 1'b0;
        htrans = TRANS_IDLE;

        // first cycle after the AHB domain leaves reset
        repeat (AHB_RELEASE_EDGE) @(posedge clk_ahb);
        reg_check(ADDR_ID, ID_VALUE, "ID in the first cycle after reset");

        // detector registers answer once the release has crossed
        deadline = 0;
        do begin
            reg_read(ADDR_STATUS, read_value);
            deadline++;
        end while (read_value[0] && deadline < 40);
        if (read_value[0]) fail("STATUS[0] stays set after the detector reset ended");

        reg_read(ADDR_NOISE_FLOOR, read_value);
        if (det_reset) begin
            if (read_value != 0) fail($sformatf("NOISE_FLOOR %h after a detector reset", read_value));
        end else begin
            if (read_value != old_value && read_value != new_value) begin
                fail($sformatf("NOISE_FLOOR %h after an AHB reset cut its write, expected %h or %h", read_value, old_value, new_value));
            end
        end
        model.noise_floor = int'(read_value[7:0]);
    endtask

    task automatic test_resets();
        logic [31:0] data;
        bit error;
        bit aborted;
        int transfer_cycles;
        int floor_value;
        csc_scan scan;
        longint row0;
        real phases [4] = '{0.08, 0.46, 0.54, 0.93};

        note("both resets at their minimum length from the power-up state");
        start_up(reset_min_ns() + 0.2, 0);
        reg_check(ADDR_FRAME, 32'h0, "FRAME after the clear sweep");
        random_config();
        write_all_trims(TRIMS_RANDOM);
        scan_source = SCANS_CLUSTERS;
        random_frame(1, READY_HIGH);

        note("detector reset alone in mid-frame");
        shutter_at(det_edge + 6, 1'b1);
        wait_det(ROWS * row_spacing + random_below(40));
        assert_det_reset();
        shutter = 1'b0;
        wait_ahb(2);
        reg_check(ADDR_STATUS, 32'h1, "STATUS in a detector reset");
        expect_error(ADDR_NOISE_FLOOR, 0, 3'd2, "detector register in reset");
        expect_error(trim_address(2, 17), 1, 3'd2, "trim in reset");
        expect_error(ADDR_DEAD_TIME, 0, 3'd2, "status register in reset");
        reg_check(ADDR_ID, ID_VALUE, "ID during a detector reset");
        release_det_reset();

        note("first AHB cycle after the release: OKAY or ERROR, never a hang");
        ahb_transfer(ADDR_FRAME, 0, 3'd2, 32'd0, data, error, aborted);
        if (!error && data != FRAME_RESET) fail($sformatf("FRAME %h right after a detector reset", data));
        wait_det(FIRST_STROBE_CYCLES);
        matrix_start(det_edge + 1);
        wait_ahb(12);
        reg_check(ADDR_STATUS, 32'h0, "STATUS after a detector reset");
        reg_check(ADDR_FRAME, FRAME_RESET, "FRAME during the clear sweep");
        reg_check(ADDR_NOISE_FLOOR, 32'h0, "NOISE_FLOOR after a detector reset");
        reg_check(ADDR_THRESHOLD0 + 8, 32'h0, "THRESHOLD2 after a detector reset");
        reg_check(ADDR_DEAD_TIME, 32'h0, "DEAD_TIME after a detector reset");
        check_errors("after a detector reset");
        wait_sweep_done();

        note("trims were scrambled: write them again before the next frame");
        random_config();
        write_all_trims(TRIMS_RANDOM);
        random_frame(2, READY_HIGH);

        note("detector reset alone in mid-readout");
        shutter_at(det_edge + 6, 1'b1);
        wait_det(2 * ROWS * row_spacing);
        shutter = 1'b0;
        ready_mode = READY_STALLS;
        while (beat_index < 300) @(negedge clk_det);
        #(det_period_ns * 0.3);
        assert_det_reset();
        #(reset_min_ns() + 0.3);
        release_det_reset();
        if (frames_aborted == 0) fail("readout cut by the reset was not seen in progress");
        wait_det(FIRST_STROBE_CYCLES);
        matrix_start(det_edge + 1);
        wait_sweep_done();
        random_config();
        write_all_trims(TRIMS_RANDOM);
        random_frame(1, READY_HIGH);

        note("AHB reset alone in mid-frame and mid-readout");
        shutter_at(det_edge + 6, 1'b1);
        wait_det(random_range(10, 100));
        rst_ahb_n = 1'b0;
        #(reset_min_ns() + 0.1);
        rst_ahb_n = 1'b1;
        repeat (AHB_RELEASE_EDGE) @(posedge clk_ahb);
        reg_check(ADDR_ID, ID_VALUE, "ID in the first cycle after an AHB reset");
        wait_det(ROWS * row_spacing);
        shutter = 1'b0;
        while (beat_index < 200) @(negedge clk_det);
        rst_ahb_n = 1'b0;
        #(reset_min_ns() + 0.1);
        rst_ahb_n = 1'b1;
        repeat (AHB_RELEASE_EDGE) @(posedge clk_ahb);
        reg_check(ADDR_NOISE_FLOOR, 32'(model.noise_floor), "NOISE_FLOOR in the first cycle after an AHB reset");
        wait_frames_done();

        note("both resets together at their minimum length in mid-frame");
        shutter_at(det_edge + 6, 1'b1);
        wait_det(random_range(50, 150));
        #(det_period_ns * 0.21);
        assert_det_reset();
        rst_ahb_n = 1'b0;
        shutter = 1'b0;
        #(reset_min_ns() + 0.05);
        rst_ahb_n = 1'b1;
        release_det_reset();
        repeat (AHB_RELEASE_EDGE) @(posedge clk_ahb);
        reg_check(ADDR_ID, ID_VALUE, "ID in the first cycle after both resets");
        wait_det(FIRST_STROBE_CYCLES);
        matrix_start(det_edge + 1);
        wait_sweep_done();

        note("resets in each cycle of a crossing write");
        reg_write(ADDR_NOISE_FLOOR, 32'h11);
        transfer_cycles = ahb_wait_cycles + 2;
        note($sformatf("detector-domain write takes %0d AHB cycles", transfer_cycles));
        matrix_on = 0;
        floor_value = 32'h11;
        for (int cycle = 0; cycle <= transfer_cycles; cycle++) begin
            for (int kind = 0; kind < 3; kind++) begin
                int new_value = random_range(1, 255);
                reset_during_transfer(cycle, kind != 1, kind != 0, model.noise_floor, new_value);
            end
        end
        wait_sweep_done();

        note("earliest first strobe after a release, at four phases of clk_det");
        scan_source = SCANS_ZERO;
        foreach (phases[i]) begin
            assert_det_reset();
            #(reset_min_ns() + 0.1);
            @(posedge clk_det);
            #(det_period_ns * phases[i]);
            release_det_reset();
            #(det_period_ns * FIRST_STROBE_CYCLES);
            @(negedge clk_det);
            matrix_start(det_edge + 1);
            wait_sweep_done();
            scan = new();
            for (int r = 0; r < ROWS; r++) put_lone(scan, r, (r * 5) % COLUMNS, 60 + 10 * r);
            write_config(5, 0, 600, 1200, 1800);
            write_trims_for(scan, plain_trim(128));
            queue_scan(scan, row0);
            shutter_at(row0 - 4, 1'b1);
            wait_edge(row0 + ROWS * row_spacing - 5);
            shutter = 1'b0;
            wait_frames_done();
        end
        check_errors("after the reset tests");

        test_mode_reset();
        random_config();
        write_all_trims(TRIMS_RANDOM);
        scan_source = SCANS_CLUSTERS;
        random_frame(1, READY_HIGH);
        check_errors("after test mode");
    endtask

    // ========================================================================
    // AHB responses
    // ========================================================================

    task automatic test_ahb();
        logic [31:0] data;
        logic [31:0] value;
        bit error;
        bit aborted;
        realtime drain_end;
        logic [12:0] unmapped [10] = '{13'h0008, 13'h000C, 13'h0024, 13'h0028, 13'h002C, 13'h003C, 13'h0040, 13'h0100, 13'h0800, 13'h0FFC};
        logic [12:0] read_only [4] = '{ADDR_ID, ADDR_STATUS, ADDR_DEAD_TIME, ADDR_FRAME};
        logic [12:0] sized [4] = '{ADDR_ID, ADDR_NOISE_FLOOR, ADDR_ERRORS, 13'h1204};
        csc_scan scan;
        longint row0;

        note("reset values, during and after the clear sweep");
        #1;
        rst_det_n = 1'b0;
        rst_ahb_n = 1'b0;
        reset_edge = det_edge + 1;
        #(reset_min_ns() + 0.7);
        rst_det_n = 1'b1;
        rst_ahb_n = 1'b1;
        #(ahb_period_ns * 3.0);
        rst_det_n = 1'b0;
        rst_ahb_n = 1'b0;
        assert_det_reset();
        #(reset_min_ns() + 0.7);
        rst_ahb_n = 1'b1;
        repeat (AHB_RELEASE_EDGE) @(posedge clk_ahb);
        reg_check(ADDR_ID, ID_VALUE, "ID in the first cycle after reset");
        reg_check(ADDR_STATUS, 32'h1, "STATUS with the detector domain in reset");
        expect_error(ADDR_FRAME, 0, 3'd2, "FRAME in reset");
        expect_error(ADDR_ERRORS, 1, 3'd2, "ERRORS in reset");
        expect_error(ADDR_THRESHOLD0, 1, 3'd2, "THRESHOLD0 in reset");
        release_det_reset();
        wait_ahb(8);
        reg_check(ADDR_STATUS, 32'h0, "STATUS after the release");
        reg_check(ADDR_FRAME, FRAME_RESET, "FRAME during the clear sweep");
        reg_check(ADDR_NOISE_FLOOR, 32'h0, "NOISE_FLOOR reset value");
        for (int k = 0; k < BINS; k++) reg_check(ADDR_THRESHOLD0 + 13'(4 * k), 32'h0, "THRESHOLD reset value");
        reg_check(ADDR_ERRORS, 32'h0, "ERRORS reset value");
        reg_check(ADDR_DEAD_TIME, 32'h0, "DEAD_TIME reset value");
        wait_det(2);
        matrix_start(det_edge + 2);
        wait_sweep_done();
        reg_check(ADDR_FRAME, 32'h0, "FRAME after the clear sweep");

        note("AHB-domain registers answer with no wait state");
        ahb_transfer(ADDR_ID, 0, 3'd2, 0, data, error, aborted);
        if (error || data != ID_VALUE || ahb_wait_cycles != 0) fail($sformatf("ID read: data %h error %b waits %0d", data, error, ahb_wait_cycles));
        ahb_transfer(ADDR_STATUS, 0, 3'd2, 0, data, error, aborted);
        if (error || data != 0 || ahb_wait_cycles != 0) fail($sformatf("STATUS read: data %h error %b waits %0d", data, error, ahb_wait_cycles));
        check_bridge_waits();

        note("IDLE and BUSY");
        ahb_transfer(ADDR_NOISE_FLOOR, 1, 3'd2, 32'h55, data, error, aborted, TRANS_IDLE);
        if (error || ahb_wait_cycles != 0) fail("IDLE transfer not a zero-wait OKAY");
        ahb_transfer(13'h0FF0, 0, 3'd0, 0, data, error, aborted, TRANS_BUSY);
        if (error || ahb_wait_cycles != 0) fail("BUSY transfer not a zero-wait OKAY");
        reg_check(ADDR_NOISE_FLOOR, 32'h0, "NOISE_FLOOR after an IDLE write");

        note("registers with unused bits");
        reg_write(ADDR_NOISE_FLOOR, 32'hFFFF_FFA5);
        reg_check(ADDR_NOISE_FLOOR, 32'h0000_00A5, "NOISE_FLOOR unused bits");
        for (int k = 0; k < BINS; k++) begin
            value = random32();
            reg_write(ADDR_THRESHOLD0 + 13'(4 * k), value);
            reg_check(ADDR_THRESHOLD0 + 13'(4 * k), value & 32'h7FF, "THRESHOLD unused bits");
        end
        write_all_trims(TRIMS_RANDOM);
        for (int s = 0; s < STRIPS; s++) begin
            for (int p = 0; p < PIXELS; p += 1 + random_below(6)) begin
                reg_check(trim_address(s, p), model.trim[s][p], $sformatf("TRIM strip %0d pixel %0d", s, p));
            end
        end

        note("ERROR responses with no effect");
        foreach (sized[i]) begin
            expect_error(sized[i], 1, 3'd0, "byte write");
            expect_error(sized[i], 0, 3'd1, "halfword read");
            expect_error(sized[i], 1, 3'd3, "doubleword write");
        end
        expect_error(13'h0011, 1, 3'd2, "unaligned write");
        expect_error(13'h0002, 0, 3'd2, "unaligned read");
        expect_error(13'h1403, 1, 3'd2, "unaligned trim write");
        foreach (unmapped[i]) begin
            expect_error(unmapped[i], 0, 3'd2, "unmapped read");
            expect_error(unmapped[i], 1, 3'd2, "unmapped write");
        end
        foreach (read_only[i]) expect_error(read_only[i], 1, 3'd2, "write to a read-only register");
        reg_check(ADDR_NOISE_FLOOR, 32'h0000_00A5, "NOISE_FLOOR after refused writes");
        reg_check(trim_address(1, 1), model.trim[1][1], "TRIM after refused writes");
        reg_check(ADDR_DEAD_TIME, 32'h0, "DEAD_TIME after refused writes");

        note("configuration refused while the shutter is high");
        write_config(8, 0, 400, 800, 1200);
        write_all_trims(TRIMS_UNITY);
        scan_source = SCANS_CLUSTERS;
        shutter_at(det_edge + 3, 1'b1);
        wait_det(12);
        expect_error(ADDR_NOISE_FLOOR, 1, 3'd2, "NOISE_FLOOR write with the shutter high");
        expect_error(ADDR_THRESHOLD0 + 4, 0, 3'd2, "THRESHOLD1 read with the shutter high");
        expect_error(trim_address(3, 200), 1, 3'd2, "TRIM write with the shutter high");
        reg_read(ADDR_FRAME, data);
        if (data != 0) fail($sformatf("FRAME %h while counting", data));
        check_errors("while counting");

        note("a configuration write during the drain waits for its end");
        wait_det(ROWS * row_spacing);
        shutter = 1'b0;
        while (!model.flag) @(negedge clk_det);
        drain_end = $realtime + det_period_ns * (DRAIN_CYCLES - 2);
        reg_write(ADDR_THRESHOLD0 + 12, 32'h0000_0321);
        if (ahb_done_time < drain_end) fail("configuration write during the drain done before the drain ended");
        reg_check(ADDR_THRESHOLD0 + 12, 32'h321, "THRESHOLD3 written during the drain");

        note("configuration during the readout is done at once");
        while (!model.reading) @(negedge clk_det);
        wait_det(50);
        reg_write(ADDR_NOISE_FLOOR, 32'h0000_0009);
        reg_check(ADDR_NOISE_FLOOR, 32'h9, "NOISE_FLOOR written during the readout");
        check_dead_time("during the readout");
        wait_frames_done();
        config_around_fall();

        note("a waiting access ends with ERROR when the detector domain resets");
        shutter_at(det_edge + 3, 1'b1);
        wait_det(ROWS * row_spacing);
        shutter = 1'b0;
        while (!model.flag) @(negedge clk_det);
        fork
            begin
                ahb_transfer(ADDR_NOISE_FLOOR, 1, 3'd2, 32'h44, data, error, aborted);
                if (!error) fail("access waiting for the drain not ended with ERROR by the detector reset");
            end
            begin
                wait_det(10);
                assert_det_reset();
                #(reset_min_ns() + 0.3);
                release_det_reset();
            end
        join
        wait_det(FIRST_STROBE_CYCLES);
        matrix_start(det_edge + 2);
        wait_sweep_done();
        reg_check(ADDR_NOISE_FLOOR, 32'h0, "NOISE_FLOOR after the reset");

        note("ERRORS: write one to clear");
        write_config(8, 0, 400, 800, 1200);
        scan_source = SCANS_ZERO;
        scan = new();
        scan.late[5] = 4'b0001;
        scan.late[9] = 4'b1000;
        queue_scan(scan, row0);
        wait_edge(row0 + ROWS * row_spacing);
        check_errors("after two late strobes");
        reg_write(ADDR_ERRORS, 32'h0000_0010);
        check_errors("after clearing one bit");
        reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);
        check_errors("after clearing every bit");

        errors_clear_sweep();
        check_errors("after the clearing sweep");
    endtask

    // ========================================================================
    // Strip boundaries
    // ========================================================================

    // Near ties in every column of every strip. Candidates sit in every third
    // column of rows 1, 4, 7, 10 and 13, and each has one lit neighbour that
    // is equal to it, one below or one above, for odd and even candidates.
    // These are the only cases in which bit 0 of a compare decides a winner.
    localparam int TIE_PATTERNS = 8 * 3 * 2;

    task automatic near_ties();
        int row_step [8]    = '{-1, -1, -1,  0, 0,  1, 1, 1};
        int column_step [8] = '{-1,  0,  1, -1, 1, -1, 0, 1};
        csc_scan scan;
        longint row0;
        longint open_edge;
        int pattern;
        int direction;
        int difference;
        int value;
        int row;

        note("near ties with every neighbour in every column");
        event_writes = 0;
        open_edge = -1;
        for (int offset = 0; offset < 3; offset++) begin
            for (int first = 0; first < TIE_PATTERNS; first += 5) begin
                scan = new();
                for (int block = 0; block < 5 && first + block < TIE_PATTERNS; block++) begin
                    pattern    = first + block;
                    direction  = pattern / 6;
                    difference = (pattern / 2) % 3 - 1;
                    row        = 3 * block + 1;
                    for (int g = offset; g < MATRIX_COLUMNS; g += 3) begin
                        value = 2 * random_range(40, 110) + pattern % 2;
                        scan.pixels[row][g] = value;
                        scan.add(row + row_step[direction], g + column_step[direction], value + difference);
                    end
                end
                queue_scan(scan, row0);
                if (open_edge < 0) begin
                    open_edge = row0 - 4;
                    shutter_at(open_edge, 1'b1);
                end
            end
        end
        wait_edge(row0 + ROWS * row_spacing - 5);
        shutter = 1'b0;
        wait_frames_done();
        note($sformatf("near ties gave %0d histogram writes", event_writes));

        // one winner a pattern, the candidate or its lit neighbour
        if (event_writes != TIE_PATTERNS * MATRIX_COLUMNS) begin
            fail($sformatf("near ties gave %0d histogram writes, expected %0d", event_writes, TIE_PATTERNS * MATRIX_COLUMNS));
        end
        check_errors("after the near ties");
    endtask

    task automatic test_boundary();
        csc_scan scan;
        longint row0;
        logic [3:0] late_masks [3] = '{4'b0001, 4'b1100, 4'b1000};

        start_up(reset_min_ns() + 4.0);
        write_config(6, 0, 250, 500, 750);
        write_all_trims(TRIMS_UNITY);
        scan_source = SCANS_ZERO;

        note("outermost columns count normally");
        scan = new();
        scan.pixels[3][0] = 200;
        scan.pixels[4][1] = 60;
        scan.pixels[9][63] = 210;
        scan.pixels[9][62] = 70;
        scan.pixels[15][0] = 180;
        scan.pixels[0][63] = 170;
        queue_scan(scan, row0);
        shutter_at(row0 - 4, 1'b1);
        wait_edge(row0 + ROWS * row_spacing - 5);
        shutter = 1'b0;
        wait_frames_done();
        check_errors("after events in the outermost columns");

        near_ties();

        note("a late strobe at each boundary, with winners on both sides");
        foreach (late_masks[i]) begin
            int west = (i == 0) ? 0 : (i == 1) ? 1 : 2;
            scan = new();
            scan.late[6] = late_masks[i];
            scan.pixels[6][16 * west + 15] = 150;
            scan.pixels[5][16 * west + 16] = 120;
            scan.pixels[7][16 * west + 15] = 90;
            scan.pixels[10][16 * west + 15] = 130;
            scan.pixels[10][16 * west + 16] = 131;
            scan.pixels[6][16 * west + 5] = 140;
            queue_scan(scan, row0);
            shutter_at(row0 - 4, 1'b1);
            wait_edge(row0 + ROWS * row_spacing - 5);
            shutter = 1'b0;
            wait_frames_done();
            check_errors($sformatf("after a late strobe at boundary %0d", west));
            reg_write(ADDR_ERRORS, 32'h0000_00FF);
            check_errors("after clearing the mismatch bits");
        end

        // strip 0 late for row 5, pixels 100 and 90 across the boundary,
        // then the same scan with the strobes together
        scan = new();
        scan.pixels[5][15] = 100;
        scan.pixels[5][16] = 90;
        scan.late[5] = 4'b0001;
        queue_scan(scan, row0);
        shutter_at(row0 - 4, 1'b1);
        scan = new();
        scan.pixels[5][15] = 100;
        scan.pixels[5][16] = 90;
        queue_scan(scan, row0);
        wait_edge(row0 + ROWS * row_spacing - 5);
        shutter = 1'b0;
        wait_frames_done();
        check_errors("after the late strobe for row 5");
        reg_write(ADDR_ERRORS, 32'hFFFF_FFFF);

        note("strobes two cycles apart fill every queue");
        scan = new();
        for (int r = 0; r < ROWS; r += 2) begin
            for (int g = 0; g < MATRIX_COLUMNS; g += 2) scan.pixels[r][g] = 100 + r;
        end
        loose_events = 1;
        check_frames = 0;
        queue_scan(scan, row0);
        shutter_at(row0 - 4, 1'b1);
        wait_edge(row0 - 1);
        row_spacing = 2;
        next_capture = row0;
        wait_edge(row0 + ROWS * 2 + 2);
        row_spacing = 8;
        next_capture = capture_after(det_edge + 8);
        wait_det(3 * ROWS * row_spacing);
        shutter = 1'b0;
        wait_frames_done();
        model.errors[11:8] = 4'hF;
        check_errors("after strobes two cycles apart");
        reg_write(ADDR_ERRORS, 32'h0000_0F00);
        check_errors("after clearing the overflow bits");
        loose_events = 0;
        check_frames = 1;

        note("a clean frame afterwards");
        scan_source = SCANS_CLUSTERS;
        random_frame(2, READY_HIGH);
        check_errors("at the end");
    endtask

    // ========================================================================
    // Binning
    // ========================================================================

    task automatic test_binning();
        csc_scan scan;
        longint row0;

        start_up(reset_min_ns() + 2.5);
        scan_source = SCANS_ZERO;

        note("energies 435, 420 and 480 against T0 = 471, T1 = 428");
        write_config(0, 471, 428, 2047, 2047);
        scan = new();
        foreach (scan.pixels[r, c]) scan.pixels[r][c] = 0;
        for (int s = 0; s < STRIPS; s++) begin
            int g = 16 * s + 4;
            scan.pixels[2][g] = 200;
            scan.pixels[2][g + 1] = 100;
            scan.pixels[3][g] = 85;
            scan.pixels[3][g + 1] = 50;
            scan.pixels[7][g] = 200;
            scan.pixels[7][g + 1] = 100;
            scan.pixels[8][g] = 70;
            scan.pixels[8][g + 1] = 50;
            scan.pixels[12][g] = 200;
            scan.pixels[12][g + 1] = 130;
            scan.pixels[13][g] = 100;
            scan.pixels[13][g + 1] = 50;
        end
        write_all_trims(TRIMS_UNITY);
        queue_scan(scan, row0);
        shutter_at(row0 - 4, 1'b1);
        wait_edge(row0 + ROWS * row_spacing - 5);
        shutter = 1'b0;
        wait_frames_done();

        note("the same order reached through the offsets, then clamping");
        write_config(0, 450, 450, 2040, 2040);
        for (int s = 0; s < STRIPS; s++) begin
            for (int r = 0; r < ROWS; r++) begin
                for (int c = 4; c <= 5; c++) begin
                    reg_write(trim_address(s, r * COLUMNS + c), {6'(-32), 6'(31), 6'(-22), 6'(21), 8'd128});
                end
            end
        end
        queue_scan(scan, row0);
        shutter_at(row0 - 4, 1'b1);
        wait_edge(row0 + ROWS * row_spacing - 5);
        shutter = 1'b0;
        wait_frames_done();

        note("noise floor at a pixel value, gains at their ends");
        write_config(60, 0, 100, 300, 1500);

        note("offset 0 of -32 clamps to zero: a gain of 0 still reaches bin 0");
        scan = new();
        for (int s = 0; s < STRIPS; s++) begin
            scan.pixels[1][16 * s + 2] = 60;
            scan.pixels[4][16 * s + 6] = 61;
            scan.pixels[4][16 * s + 7] = 60;
            scan.pixels[9][16 * s + 9] = 255;
            scan.pixels[9][16 * s + 10] = 255;
            scan.pixels[10][16 * s + 9] = 255;
            scan.pixels[10][16 * s + 10] = 255;
            scan.pixels[14][16 * s + 12] = 200;
        end
        for (int s = 0; s < STRIPS; s++) begin
            reg_write(trim_address(s, 4 * COLUMNS + 6), plain_trim(255));
            reg_write(trim_address(s, 9 * COLUMNS + 9), plain_trim(255));
            reg_write(trim_address(s, 14 * COLUMNS + 12), {18'd0, 6'(-32), 8'(s == 0 ? 0 : s == 1 ? 1 : s == 2 ? 2 : 127)});
        end
        queue_scan(scan, row0);
        shutter_at(row0 - 4, 1'b1);
        wait_edge(row0 + ROWS * row_spacing - 5);
        shutter = 1'b0;
        wait_frames_done();

        note("random thresholds in any order over random clusters");
        write_all_trims(TRIMS_RANDOM);
        scan_source = SCANS_CLUSTERS;
        cluster_count_max = 16;
        for (int i = 0; i < 4; i++) begin
            write_config(random_range(0, 40), random_range(0, 900), random_range(0, 900), random_range(0, 900), random_range(0, 900));
            random_frame(2, READY_HIGH);
        end
        check_errors("after the binning tests");

        test_exact_energy();
        check_errors("after the exact energies");

        noise_floor_changes();
        check_errors("after the noise floor changes");
    endtask

    // ========================================================================
    // Noise floor changed between rows
    // ========================================================================

    // Row 6 holds 50 in every column and row 7 a value in every even column.
    // A lone winner in row 11 shows that the frame counts.
    function automatic csc_scan floor_scan(int row7_value);
        csc_scan scan = new();

        for (int g = 0; g < MATRIX_COLUMNS; g++) begin
            scan.pixels[6][g] = 50;
            if (g % 2 == 0) scan.pixels[7][g] = row7_value;
        end
        put_lone(scan, 11, 9, 120);
        return scan;
    endfunction

    // Queue the scan and stop the matrix after the slot of row 6.
    task automatic pause_after_row6(csc_scan scan);
        longint row0;

        queue_scan(scan, row0);
        wait_edge(row0 + 6 * row_spacing);
        matrix_on = 0;
        clear_written();
    endtask

    // Resume with row 7 captured on the given edge, the shutter pin first
    // sampled high lead edges before it, and close the frame after one scan.
    task automatic resume_row7(longint row7, int lead);
        next_capture = row7;
        matrix_on = 1;
        shutter_at(row7 - lead, 1'b1);
        wait_edge(row7 + ROWS * row_spacing - 4);
        shutter = 1'b0;
        wait_frames_done();
    endtask

    // Row 7 events of every strip: the expected bin, or -1 for none
    function automatic void check_row7(int bin, string when);
        for (int s = 0; s < STRIPS; s++) begin
            if (!written[s][11][9]) fail($sformatf("%s: control winner of strip %0d row 11 not counted", when, s));
            for (int c = 0; c < COLUMNS; c++) begin
                if (bin < 0 || c % 2 == 1) begin
                    if (written[s][7][c]) fail($sformatf("%s: strip %0d pixel %0d counted in bin %0d, expected no event", when, s, 7 * COLUMNS + c, written_bin[s][7][c]));
                end else if (!written[s][7][c]) begin
                    fail($sformatf("%s: strip %0d pixel %0d not counted, expected bin %0d", when, s, 7 * COLUMNS + c, bin));
                end else if (written_bin[s][7][c] != bin) begin
                    fail($sformatf("%s: strip %0d pixel %0d counted in bin %0d, expected bin %0d", when, s, 7 * COLUMNS + c, written_bin[s][7][c], bin));
                end
            end
        end
    endfunction

    // The matrix pauses after row 6 with the shutter low and NOISE_FLOOR is
    // written during the pause. Row 7 is the first row captured with the
    // shutter high, so its window must use the new floor in all three rows.
    // From 60 to 0 the 50s of row 6 beat the 40s of row 7, which leaves no
    // event. From 0 to 60 the 200s of row 7 win without the 50s, an energy
    // of exactly 200 that thresholds 200 and 201 place in bin 1.
    task automatic noise_floor_changes();
        csc_scan scan;
        longint row7;
        longint post;
        logic [31:0] data;
        bit error;
        bit aborted;
        bit seen_okay;
        bit seen_error;
        string outcome;

        note("NOISE_FLOOR changed while the matrix pauses after row 6");
        scan_source = SCANS_ZERO;
        ready_mode = READY_HIGH;
        scan = floor_scan(40);
        write_trims_for(scan, plain_trim(128));

        for (int lead = 3; lead <= 5; lead++) begin
            write_config(60, 0, 250, 2047, 2047);
            pause_after_row6(floor_scan(40));
            reg_write(ADDR_NOISE_FLOOR, 32'd0);
            wait_det(300);
            resume_row7(det_edge + 20, lead);
            check_row7(-1, $sformatf("NOISE_FLOOR 60 to 0, shutter first sampled %0d edges before row 7", lead));
        end

        write_config(0, 0, 200, 201, 2047);
        pause_after_row6(floor_scan(200));
        reg_write(ADDR_NOISE_FLOOR, 32'd60);
        wait_det(300);
        resume_row7(det_edge + 20, 3);
        check_row7(1, "NOISE_FLOOR 0 to 60");

        // The write is posted at a fixed point and row 7 moved one edge
        // earlier each step, with the shutter first sampled 3 edges before
        // it. Early steps end with OKAY, late ones find the shutter high and
        // end with ERROR, so the last OKAY is a write taken right before the
        // rise. Either floor, in force alone, leaves row 7 without an event.
        note("NOISE_FLOOR 60 to 0 racing the shutter rise");
        write_config(60, 0, 250, 2047, 2047);
        seen_okay  = 0;
        seen_error = 0;
        for (int step = 0; step < 14; step++) begin
            reg_write(ADDR_NOISE_FLOOR, 32'd60);
            pause_after_row6(floor_scan(40));
            wait_det(20);
            @(negedge clk_ahb);
            post = det_edge;
            row7 = post + 19 - step;
            fork
                ahb_transfer(ADDR_NOISE_FLOOR, 1, 3'd2, 32'd0, data, error, aborted);
                resume_row7(row7, 3);
            join
            if (aborted) begin
                fail("NOISE_FLOOR write racing the shutter cut by reset");
                outcome = "cut";
            end else if (error) begin
                seen_error = 1;
                outcome = "refused";
            end else begin
                if (seen_error) fail($sformatf("row 7 %0d edges after the post: write ended with OKAY after an earlier step gave ERROR", row7 - post));
                seen_okay = 1;
                outcome = "done";
                model_write(ADDR_NOISE_FLOOR, 32'd0);
            end
            note($sformatf("NOISE_FLOOR write %s, row 7 captured %0d edges after the post", outcome, row7 - post));
            check_row7(-1, $sformatf("NOISE_FLOOR write %s, row 7 captured %0d edges after the post", outcome, row7 - post));
        end
        if (!seen_okay || !seen_error) fail($sformatf("race sweep saw OKAY %b, ERROR %b", seen_okay, seen_error));
    endtask

    // ========================================================================
    // Test mode
    // ========================================================================

    // With test_mode high and scan_en low the detector reset pin reaches the
    // registers directly, so a strobe on the first edge after the release
    // is already captured as row 0.
    task automatic test_mode_reset();
        csc_scan scan;
        longint row0;

        note("test mode: detector reset without its synchronizer");
        scan_source = SCANS_ZERO;
        test_mode = 1'b1;
        for (int pulse = 0; pulse < 2; pulse++) begin
            @(posedge clk_det);
            #(det_period_ns * 0.3);
            assert_det_reset();
            #(reset_min_ns() + 0.1);
            @(posedge clk_det);
            #(det_period_ns * (pulse == 0 ? 0.15 : 0.35));
            release_det_reset();
            matrix_start(det_edge + 1);
            wait_sweep_done();

            scan = new();
            for (int r = 0; r < ROWS; r++) put_lone(scan, r, (r * 7 + pulse) % COLUMNS, 50 + 12 * r);
            write_config(5, 0, 600, 1200, 1800);
            write_trims_for(scan, plain_trim(128));
            queue_scan(scan, row0);
            shutter_at(row0 - 4, 1'b1);
            wait_edge(row0 + ROWS * row_spacing - 5);
            shutter = 1'b0;
            wait_frames_done();
            if (frames_read == 0) fail("no frame read in test mode");
            check_errors("in test mode");
        end

        // back to the functional mode through an ordinary reset
        test_mode = 1'b0;
        assert_det_reset();
        #(reset_min_ns() + 0.1);
        release_det_reset();
        wait_det(FIRST_STROBE_CYCLES);
        matrix_start(det_edge + 1);
        wait_sweep_done();
    endtask

    // ========================================================================
    // Late rows
    // ========================================================================

    // The matrix stops after row 9 of a frame and resumes in the middle of
    // the readout, which breaks the row rule on purpose. Row 9 winners are
    // completed by row 10 long after the drain, so they must be dropped and
    // leave the frame being read as it was.
    task automatic late_row_frame();
        csc_scan scan;
        longint row0;

        note("matrix paused after the last live row, resumed during the readout");
        scan_source = SCANS_ZERO;
        ready_mode = READY_HIGH;
        scan = new();
        put_lone(scan, 8, 3, 140);
        put_lone(scan, 9, 9, 150);
        put_lone(scan, 9, 14, 120);
        for (int s = 0; s < STRIPS; s++) scan.pixels[5][16 * s + 6] = 90 + s;
        write_trims_for(scan, plain_trim(128));
        clear_written();
        queue_scan(scan, row0);
        shutter_at(row0 - 8, 1'b1);
        wait_edge(row0 + 9 * row_spacing);
        matrix_on = 0;
        shutter = 1'b0;

        while (!model.reading) @(negedge clk_det);
        wait_det(200);
        next_capture = det_edge + 2;
        matrix_on = 1;
        wait_frames_done();
        for (int s = 0; s < STRIPS; s++) begin
            if (!written[s][8][3]) fail($sformatf("row 8 winner of strip %0d not counted", s));
            if (written[s][9][9] || written[s][9][14]) fail($sformatf("late row 9 winner of strip %0d counted", s));
        end

        note("the next frame after a late row starts clean");
        random_frame(1, READY_HIGH);
    endtask

    // ========================================================================
    // Exact energies
    // ========================================================================

    // One lone winner in every column of every strip, rows three apart so
    // that no two 3 x 3 neighbourhoods meet. Only the diagonal neighbours
    // are set, so each corner sum is the centre plus one diagonal. One
    // corner holds the energy and the other three fall below it by random
    // amounts. Offsets 2 and 3 put the effective thresholds at E and E + 1,
    // so an energy off by one in either direction changes the bin.
    task automatic test_exact_energy();
        csc_scan scan;
        longint row0;
        int bases [8] = '{400, 400, 400, 400, 150, 280, 470, 220};

        note("energies bracketed by per-pixel thresholds");
        scan_source = SCANS_ZERO;
        foreach (bases[f]) begin
            write_config(0, 0, 1, bases[f], bases[f]);
            scan = new();
            for (int g = 0; g < MATRIX_COLUMNS; g++) begin
                int row = 1 + 3 * (g % 5);
                int energy = bases[f] + random_range(-30, 30);
                int centre = random_range(energy / 2 + 1, (energy - 1 < 255) ? energy - 1 : 255);
                int corner = (f + g) % 4;
                int diagonal;
                int column;
                logic [31:0] word;

                if (g == 0) corner |= 1;
                if (g == MATRIX_COLUMNS - 1) corner &= 2;
                scan.pixels[row][g] = centre;
                for (int k = 0; k < 4; k++) begin
                    column = g + ((k & 1) ? 1 : -1);
                    if (column < 0 || column >= MATRIX_COLUMNS) continue;
                    diagonal = (k == corner) ? energy - centre : random_range(0, energy - centre - 1);
                    scan.pixels[row + ((k & 2) ? 1 : -1)][column] = diagonal;
                end

                word = {6'(energy + 1 - bases[f]), 6'(energy - bases[f]), 6'd0, 6'd0, 8'd128};
                reg_write(trim_address(g / COLUMNS, row * COLUMNS + g % COLUMNS), word);
            end
            queue_scan(scan, row0);
            shutter_at(row0 - 4, 1'b1);
            wait_edge(row0 + ROWS * row_spacing - 5);
            shutter = 1'b0;
            wait_frames_done();
        end
    endtask

    // ========================================================================
    // Bridge timing
    // ========================================================================

    // A status access never waits for acquisition, so its wait states are
    // the bridge alone. With the bridge idle, one clk_ahb edge raises the
    // request, two clk_det stages and the acknowledge register take at most
    // one and a half clk_ahb periods, two clk_ahb stages bring the
    // acknowledge back and one edge ends the transfer, which is five wait
    // states at any phase. The master below starts its next access a cycle
    // after the previous detector-domain access ends, which takes one more
    // while the previous acknowledge falls.
    localparam int BRIDGE_WAITS_IDLE = 5;
    localparam int BRIDGE_WAITS_BUSY = 6;

    task automatic check_bridge_waits();
        logic [31:0] data;
        bit error;
        bit aborted;
        int limit;
        logic [12:0] status [3] = '{ADDR_FRAME, ADDR_DEAD_TIME, ADDR_ERRORS};

        note("status accesses after a quiet bus, back to back, after an AHB-domain access and after IDLE");
        for (int i = 0; i < 12; i++) begin
            limit = BRIDGE_WAITS_IDLE;
            case (i % 4)
                0: wait_ahb(10);
                1: limit = BRIDGE_WAITS_BUSY;
                2: ahb_transfer(ADDR_ID, 0, 3'd2, 0, data, error, aborted);
                default: ahb_transfer(ADDR_ID, 0, 3'd2, 0, data, error, aborted, TRANS_IDLE);
            endcase
            ahb_transfer(status[i % 3], 0, 3'd2, 0, data, error, aborted);
            if (error || aborted) fail($sformatf("status read of %h: error %b aborted %b", status[i % 3], error, aborted));
            if (ahb_wait_cycles > limit) fail($sformatf("status read %0d of %h took %0d wait states, at most %0d expected", i, status[i % 3], ahb_wait_cycles, limit));
        end
    endtask

    // ========================================================================
    // Configuration write around a fall
    // ========================================================================

    // The write is posted at a fixed point and the fall moved one clk_det
    // edge at a time. An early fall makes the write wait for the drain and
    // then take effect, a late one finds the shutter high and gets ERROR.
    // Every step is one or the other, and the order never reverses, so the
    // step that meets the cycle between the fall and its drain is covered.
    task automatic config_around_fall();
        logic [31:0] data;
        bit error;
        bit aborted;
        bit seen_error;
        bit seen_wait;
        longint fall;
        longint post;
        logic [31:0] value;

        note("configuration write moved over a shutter fall");
        scan_source = SCANS_ZERO;
        ready_mode = READY_HIGH;
        seen_error = 0;
        seen_wait  = 0;
        for (int step = 0; step < 16; step++) begin
            value = 32'(100 + step);
            shutter_at(det_edge + 4, 1'b1);
            wait_det(40);
            post = det_edge;
            fall = post + 1 + step;
            fork
                shutter_at(fall, 1'b0);
                ahb_transfer(ADDR_THRESHOLD0 + 12, 1, 3'd2, value, data, error, aborted);
            join
            if (aborted) begin
                fail("configuration write around a fall cut by reset");
            end else if (error) begin
                seen_error = 1;
            end else begin
                seen_wait = 1;
                if (seen_error) fail($sformatf("fall %0d edges after the post: write waited for the drain after an earlier fall gave ERROR", step + 1));
                model_write(ADDR_THRESHOLD0 + 12, value);
                if (ahb_done_edge < fall + 1 + DRAIN_CYCLES) begin
                    fail($sformatf("fall %0d edges after the post: write done on edge %0d, before the drain ended", step + 1, ahb_done_edge));
                end
            end
            shutter = 1'b0;
            wait_frames_done();
            reg_check(ADDR_THRESHOLD0 + 12, 32'(model.threshold[3]), "THRESHOLD3 after a write around a fall");
        end
        if (!seen_error || !seen_wait) fail($sformatf("fall sweep saw ERROR %b, waiting write %b", seen_error, seen_wait));
    endtask

    // ========================================================================
    // ERRORS cleared around a strobe mismatch
    // ========================================================================

    // The clearing write cannot be placed on an exact clk_det edge from the
    // ports, so it is swept over the capture of a late strobe, at both
    // parities of clk_det against clk_ahb. A write before or in the cycle of
    // the mismatch leaves the bits set, one after it clears them, and the
    // outcome may change only once over the sweep.
    task automatic errors_clear_sweep();
        csc_scan scan;
        longint row0;
        logic [31:0] data;
        logic [31:0] read_value;
        bit error;
        bit aborted;
        bit seen_set;
        bit seen_clear;
        longint mismatch;

        note("ERRORS clearing write swept over a strobe mismatch");
        scan_source = SCANS_ZERO;
        reg_write(ADDR_ERRORS, 32'h0000_1FFF);
        for (int parity = 0; parity < 2; parity++) begin
            seen_set   = 0;
            seen_clear = 0;
            for (int step = 0; step < 12; step++) begin
                scan = new();
                scan.late[5] = 4'b0001;
                queue_scan(scan, row0);
                mismatch = row0 + 5 * row_spacing;
                wait_edge(mismatch - 20 + 2 * step);
                ahb_transfer(ADDR_ERRORS, 1, 3'd2, 32'h0000_1FFF, data, error, aborted);
                if (error || aborted) fail("ERRORS clearing write refused");
                wait_edge(row0 + ROWS * row_spacing);
                reg_read(ADDR_ERRORS, read_value);
                if (read_value == 32'h0000_0012) begin
                    seen_set = 1;
                    if (seen_clear) fail($sformatf("parity %0d step %0d: bits set again by a later write", parity, step));
                end else if (read_value == 32'h0) begin
                    seen_clear = 1;
                end else begin
                    fail($sformatf("ERRORS %h after a clearing write around a mismatch", read_value));
                end
                model.errors = '0;
                reg_write(ADDR_ERRORS, 32'h0000_1FFF);
            end
            if (!seen_set || !seen_clear) fail($sformatf("parity %0d: sweep saw set %b, clear %b", parity, seen_set, seen_clear));

            // one slot of nine cycles moves every later capture by one edge
            row_spacing = 9;
            do begin
                @(negedge clk_det);
                #(det_period_ns * 0.1);
            end while (row_strobe != 4'b1111);
            row_spacing = 8;
        end
    endtask

    // ========================================================================
    // Readout command patterns
    // ========================================================================

    // Stalls on the first and last beats, a readout straight after the
    // clear sweep, consecutive frames and a reset in a stalled readout
    task automatic readout_patterns();
        longint row0;
        csc_scan scan;

        note("rdo_ready low on the first and last beats");
        scan_source = SCANS_CLUSTERS;
        random_frame(1, READY_ENDS);

        note("two frames back to back, the second pending");
        ready_mode = READY_ENDS;
        shutter_at(det_edge + 4, 1'b1);
        wait_det(ROWS * row_spacing);
        shutter = 1'b0;
        while (!model.reading) @(negedge clk_det);
        wait_det(30);
        pulse_high(4, 4);
        wait_frames_done();

        note("a reset in a stalled readout, then a frame right after the sweep");
        shutter_at(det_edge + 4, 1'b1);
        wait_det(ROWS * row_spacing);
        shutter = 1'b0;
        ready_mode = READY_TOGGLE;
        while (beat_index < 501) @(negedge clk_det);
        #(det_period_ns * 0.4);
        assert_det_reset();
        #(reset_min_ns() + 0.3);
        release_det_reset();
        wait_det(FIRST_STROBE_CYCLES);
        matrix_start(det_edge + 1);
        wait_det(100);
        pulse_high(6, 6);
        ready_mode = READY_ENDS;
        wait_frames_done();
        random_config();
        write_all_trims(TRIMS_RANDOM);
        random_frame(1, READY_STALLS);
    endtask

    // ========================================================================
    // Reset helpers
    // ========================================================================

    function automatic real reset_min_ns();
        return real'(RESET_MIN_AHB_CYCLES) * ahb_period_ns;
    endfunction

    function automatic real random_fraction();
        return real'(random_range(5, 95)) / 100.0;
    endfunction

    task automatic assert_ahb_reset();
        rst_ahb_n = 1'b0;
        ahb_release_count = 0;
    endtask

    task automatic release_ahb_reset();
        rst_ahb_n = 1'b1;
    endtask

    // An AHB-Lite master drives IDLE while HRESETn is low, so the bus goes
    // idle on the assertion itself.
    task automatic assert_ahb_reset_idle();
        assert_ahb_reset();
        drop_next();
        if (master_phase == 1) drive_idle();
    endtask

    // Returns just after the release edge, so that a transfer requested
    // now is presented in the first cycle allowed after it.
    task automatic wait_ahb_release();
        wait (rst_ahb_n === 1'b1 && ahb_release_count >= AHB_RELEASE_EDGE);
    endtask

    // The matrix's first strobe after a detector reset, driven at the first
    // falling edge of clk_det that is FIRST_STROBE_CYCLES or more after
    // rst_det_n rose
    task automatic matrix_start_earliest();
        realtime earliest = det_rise_time + real'(FIRST_STROBE_CYCLES) * det_period_ns;

        if ($realtime < earliest) #(earliest - $realtime);
        matrix_start(det_edge + 1);
    endtask

    // Pulse the chosen resets for exactly their minimum length. Together,
    // they start up to two clk_ahb cycles apart in either order, so they
    // are also released in either order.
    task automatic minimum_resets(bit det, bit ahb);
        real det_start = 0.0;
        real ahb_start = 0.0;
        real lag;

        if (det && ahb && random_below(4) != 0) begin
            lag = 2.0 * ahb_period_ns * real'(random_range(1, 999)) / 1000.0;
            if (random_below(2) == 0) det_start = lag;
            else ahb_start = lag;
        end
        fork
            if (det) begin
                #(det_start);
                assert_det_reset();
                #(reset_min_ns());
                release_det_reset();
            end
            if (ahb) begin
                #(ahb_start);
                assert_ahb_reset();
                #(reset_min_ns());
                release_ahb_reset();
            end
        join
    endtask

    // Detector-domain reads from the first clk_ahb cycle after the caller's
    // release. Each may end with ERROR only until STATUS[0] has cleared,
    // and the first one done must return the expected value.
    task automatic reads_after_det_reset(logic [12:0] address, logic [31:0] expected, string name);
        logic [31:0] data;
        logic [31:0] status;
        bit error;
        bit aborted;
        bit released;
        int attempts;

        released = 0;
        for (attempts = 0; attempts < 40; attempts++) begin
            ahb_transfer(address, 0, 3'd2, 32'd0, data, error, aborted);
            if (aborted) begin
                fail($sformatf("%s cut by reset", name));
                return;
            end
            if (error && released) fail($sformatf("%s ended with ERROR after STATUS[0] cleared", name));
            if (error && !view_may_be(ahb_address_edge - 1, 1'b1)) begin
                fail($sformatf("%s sampled on clk_ahb edge %0d, after the AHB domain saw the release, ended with ERROR", name, ahb_address_edge));
            end
            if (!error) begin
                if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
                reg_check(ADDR_STATUS, 32'h0, {"STATUS after ", name});
                return;
            end
            reg_read(ADDR_STATUS, status);
            if (status[0] == 1'b0) released = 1;
        end
        fail($sformatf("%s still ends with ERROR after %0d tries", name, attempts));
    endtask

    // A detector-domain access that was waiting when rst_det_n fell alone.
    // It may end with OKAY on an edge before the AHB domain sees the reset,
    // a read then returning a value from low to high (-1 for any). Otherwise
    // it ends with a two-cycle ERROR registered on the edge after the AHB
    // domain starts to see the reset, or on its address edge if that came
    // later. The edges are the access's own, as the master records them.
    task automatic check_cut_by_det_reset(bit error, logic [31:0] data, longint low, longint high,
                                          longint address_edge, longint error_edge, longint ready_edge, string where);
        while (view_on_late < 0 && rst_det_n === 1'b0) @(negedge clk_ahb);
        if (view_on_early < 0 || view_on_late < 0) begin
            fail($sformatf("%s: the AHB domain never saw the detector reset", where));
            return;
        end
        if (error) note($sformatf("%s: ERROR from clk_ahb edge %0d, the AHB domain sees the reset from edge %0d", where, error_edge, view_on_early));
        else note($sformatf("%s: OKAY on clk_ahb edge %0d, the AHB domain sees the reset from edge %0d", where, ready_edge, view_on_early));
        if (!error) begin
            if (ready_edge > view_on_late) begin
                fail($sformatf("%s: OKAY registered on clk_ahb edge %0d, after the AHB domain saw the reset on edge %0d", where, ready_edge, view_on_late));
            end
            if (low >= 0 && (longint'(data) < low || longint'(data) > high)) begin
                fail($sformatf("%s: OKAY with data %h, expected the value read before the reset (%0d to %0d)", where, data, low, high));
            end
        end else if (error_edge == address_edge && address_edge > view_on_early) begin
            return;
        end else if (error_edge < view_on_early + 1 || error_edge > view_on_late + 1) begin
            fail($sformatf("%s: ERROR registered on clk_ahb edge %0d, expected on edge %0d to %0d, after the AHB domain sees the reset", where, error_edge,
                           view_on_early + 1, view_on_late + 1));
        end
    endtask

    // Reset values of every detector-domain register
    task automatic check_det_reset_values(string when);
        reg_check(ADDR_NOISE_FLOOR, 32'h0, {"NOISE_FLOOR ", when});
        for (int k = 0; k < BINS; k++) reg_check(ADDR_THRESHOLD0 + 13'(4 * k), 32'h0, $sformatf("THRESHOLD%0d %s", k, when));
        reg_check(ADDR_ERRORS, 32'h0, {"ERRORS ", when});
        check_dead_time_window(when);
    endtask

    // With the shutter high through a detector reset, rows captured during
    // the clear sweep count as dead time while the read crosses the bridge.
    // The count read must lie between the model's counts before and after.
    task automatic check_dead_time_window(string when);
        longint counted_before = model.dead_time;
        logic [31:0] data;

        reg_read(ADDR_DEAD_TIME, data);
        if (longint'(data) < counted_before || longint'(data) > model.dead_time) begin
            fail($sformatf("DEAD_TIME %s reads %0d, expected %0d to %0d", when, data, counted_before, model.dead_time));
        end
    endtask

    // Registers and trims that an AHB reset alone must leave as they were
    task automatic check_det_unchanged(string when);
        reg_check(ADDR_NOISE_FLOOR, 32'(model.noise_floor), {"NOISE_FLOOR ", when});
        for (int k = 0; k < BINS; k++) reg_check(ADDR_THRESHOLD0 + 13'(4 * k), 32'(model.threshold[k]), $sformatf("THRESHOLD%0d %s", k, when));
        for (int i = 0; i < 8; i++) begin
            int strip = random_below(STRIPS);
            int pixel = random_below(PIXELS);
            reg_check(trim_address(strip, pixel), model.trim[strip][pixel], $sformatf("TRIM strip %0d pixel %0d %s", strip, pixel, when));
        end
    endtask

    function automatic logic [31:0] value_other_than(logic [31:0] first, logic [31:0] second, int bits);
        logic [31:0] value;
        do value = random32() & ((32'd1 << bits) - 1);
        while (value == first || value == second || value == 0);
        return value;
    endfunction

    // One lone winner in every row of every strip, with trims written for
    // those pixels only
    task automatic lone_frame();
        csc_scan scan = new();
        longint row0;
        int base;

        note("a frame of lone winners after the resets");
        scan_source = SCANS_ZERO;
        ready_mode = READY_HIGH;
        base = random_below(COLUMNS);
        for (int r = 0; r < ROWS; r++) put_lone(scan, r, (5 * r + base) % COLUMNS, random_range(60, 250));
        write_config(random_range(0, 20), 0, 300, 600, 900);
        write_trims_for(scan, random_trim());
        clear_written();
        queue_scan(scan, row0);
        shutter_at(row0 - 4, 1'b1);
        wait_edge(row0 + ROWS * row_spacing - 5);
        shutter = 1'b0;
        wait_frames_done();
        for (int s = 0; s < STRIPS; s++) begin
            for (int r = 0; r < ROWS; r++) begin
                bit seen = 0;
                for (int c = 0; c < COLUMNS; c++) seen |= written[s][r][c];
                if (!seen) fail($sformatf("lone winner of strip %0d row %0d not counted", s, r));
            end
        end
    endtask

    // ========================================================================
    // Each reset alone in mid-traffic
    // ========================================================================

    // A status read is waiting on the bridge when rst_det_n falls, and the
    // matrix strobes at random while the pin is low.
    task automatic det_reset_in_traffic(bit reading);
        logic [31:0] data;
        bit error;
        bit aborted;
        bit waiting;
        int beats;
        int aborted_before;
        longint dead_first;
        longint dead_last;

        note(reading ? "detector reset alone during a readout" : "detector reset alone while counting");
        scan_source = SCANS_CLUSTERS;
        ready_mode = READY_STALLS;
        shutter_at(det_edge + random_range(3, 9), 1'b1);
        wait_det(ROWS * row_spacing + random_below(ROWS * row_spacing));
        if (reading) begin
            shutter = 1'b0;
            beats = random_range(20, BEATS - 20);
            while (beat_index < beats) @(negedge clk_det);
        end

        waiting = 0;
        aborted_before = frames_aborted;
        dead_first = model.dead_time;
        fork
            ahb_transfer(ADDR_DEAD_TIME, 0, 3'd2, 32'd0, data, error, aborted);
            begin
                wait (master_phase == 2);
                #(ahb_period_ns * random_fraction());
                waiting = (master_phase == 2 && hreadyout === 1'b0);
                dead_last = model.dead_time;
                assert_det_reset();
                reset_strobes = 1;
                #0.05;
                if (rdo_valid !== 1'b0) fail("rdo_valid still high after rst_det_n fell");
            end
        join
        if (aborted) fail("status read cut by a detector reset alone");
        else if (waiting) check_cut_by_det_reset(error, data, dead_first, dead_last, ahb_address_edge, ahb_error_edge, ahb_ready_edge,
                                                 "status read waiting at the detector reset");

        reg_check(ADDR_STATUS, 32'h1, "STATUS in a detector reset");
        reg_check(ADDR_ID, ID_VALUE, "ID in a detector reset");
        expect_error(ADDR_FRAME, 0, 3'd2, "FRAME read in a detector reset");
        expect_error(trim_address(random_below(STRIPS), random_below(PIXELS)), 1, 3'd2, "trim write in a detector reset");
        shutter = 1'b1;
        wait_det(random_range(1, 4));
        shutter = 1'b0;

        // the last random strobe is sampled while the pin is still low
        reset_strobes = 0;
        @(posedge clk_det);
        #(det_period_ns * random_fraction());
        release_det_reset();
        if (reading && frames_aborted == aborted_before) fail("readout cut by the reset was not seen in progress");

        fork
            matrix_start_earliest();
            reads_after_det_reset(ADDR_NOISE_FLOOR, 32'h0, "NOISE_FLOOR right after a detector reset");
        join
        check_det_reset_values("after a detector reset in traffic");
        check_frame_register("during the clear sweep");
        wait_sweep_done();

        // trims are undefined after the reset
        random_config();
        write_all_trims(TRIMS_RANDOM);
        random_frame(1, READY_STALLS);
        check_dead_time("after a detector reset in traffic");
        check_errors("after a detector reset in traffic");
    endtask

    // Shutter held high through a minimum detector reset and first sampled
    // low on edge j after rst_det_n rises. Samples up to the release edge
    // are ignored, so only a fall after the first sample out of reset is a
    // frame, which the clear sweep leaves pending.
    task automatic shutter_over_release();
        longint rise_edge;

        note("shutter falls moved over the detector release edge");
        scan_source = SCANS_ZERO;
        ready_mode = READY_HIGH;
        for (int j = 1; j <= DET_RELEASE_EDGE + 3; j++) begin
            @(posedge clk_det);
            #(det_period_ns * real'(random_range(20, 80)) / 100.0);
            assert_det_reset();
            shutter = 1'b1;
            #(reset_min_ns());
            release_det_reset();
            rise_edge = det_edge;
            shutter_at(rise_edge + j, 1'b0);
            wait_det(2);
            fork
                matrix_start_earliest();
                reads_after_det_reset(ADDR_FRAME, FRAME_RESET | ((j >= DET_RELEASE_EDGE + 2) ? 32'h10 : 32'h0),
                                      $sformatf("FRAME with the shutter first sampled low on edge %0d", j));
            join
            wait_frames_done();
        end
    endtask

    // A detector-domain access is crossing when rst_ahb_n falls, and write
    // transfers are presented in every cycle while the pin is low.
    task automatic ahb_reset_in_traffic(bit reading);
        logic [31:0] data;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        bit error;
        bit aborted;
        bit cut_error;
        bit cut_aborted;
        int beats;
        int cycles;

        note(reading ? "AHB reset alone during a readout" : "AHB reset alone while counting");
        scan_source = SCANS_CLUSTERS;
        ready_mode = READY_STALLS;
        shutter_at(det_edge + random_range(3, 9), 1'b1);
        wait_det(random_range(20, ROWS * row_spacing));
        if (reading) begin
            wait_det(ROWS * row_spacing);
            shutter = 1'b0;
            beats = random_range(20, BEATS - 100);
            while (beat_index < beats) @(negedge clk_det);
        end

        old_value = 32'(model.noise_floor);
        new_value = value_other_than(old_value, old_value, 8);
        fork
            if (reading) ahb_transfer(ADDR_NOISE_FLOOR, 1, 3'd2, new_value, data, error, aborted);
            else ahb_transfer(ADDR_DEAD_TIME, 0, 3'd2, 32'd0, data, error, aborted);
            begin
                wait (master_phase == 2);
                #(ahb_period_ns * real'(random_range(5, 300)) / 100.0);
                assert_ahb_reset();
            end
        join
        cut_error   = error;
        cut_aborted = aborted;
        if (reading && !cut_aborted && cut_error) fail("NOISE_FLOOR write during a readout ended with ERROR");

        // none of these may be taken
        wait (master_phase == 0);
        cycles = random_range(RESET_MIN_AHB_CYCLES, 2 * RESET_MIN_AHB_CYCLES);
        repeat (cycles) begin
            @(negedge clk_ahb);
            hsel   = 1'b1;
            haddr  = ADDR_NOISE_FLOOR;
            htrans = TRANS_NONSEQ;
            hwrite = 1'b1;
            hsize  = 3'd2;
            hwdata = value_other_than(old_value, new_value, 8);
        end
        @(negedge clk_ahb);
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        hwdata = value_other_than(old_value, new_value, 8);
        #(ahb_period_ns * random_fraction());
        release_ahb_reset();

        // first transfer allowed, to a detector-domain register
        wait_ahb_release();
        if (reading) begin
            ahb_transfer(ADDR_NOISE_FLOOR, 0, 3'd2, 32'd0, value, error, aborted);
            if (error || aborted) fail("NOISE_FLOOR read in the first cycle after an AHB reset not done");
            else if (value != old_value && value != new_value) fail($sformatf("NOISE_FLOOR %h after an AHB reset, expected %h or %h", value, old_value, new_value));
            else if (!cut_aborted && value != new_value) fail("NOISE_FLOOR write that ended with OKAY lost by the AHB reset");
            model.noise_floor = int'(value[7:0]);
        end else begin
            ahb_transfer(ADDR_ERRORS, 0, 3'd2, 32'd0, value, error, aborted);
            if (error || aborted) fail("ERRORS read in the first cycle after an AHB reset not done");
            else if (value != model.errors) fail($sformatf("ERRORS %h in the first cycle after an AHB reset, expected %h", value, model.errors));
        end
        reg_check(ADDR_ID, ID_VALUE, "ID after an AHB reset");
        reg_check(ADDR_STATUS, 32'h0, "STATUS after an AHB reset");

        // the detector domain went on
        wait_det(2 * ROWS * row_spacing);
        shutter = 1'b0;
        wait_frames_done();
        check_det_unchanged("after an AHB reset in traffic");
        check_dead_time("after an AHB reset in traffic");
        check_errors("after an AHB reset in traffic");
        check_frame_register("after an AHB reset in traffic");
    endtask

    task automatic test_resets_alone();
        start_up(reset_min_ns() + 0.3);
        random_config();
        write_all_trims(TRIMS_RANDOM);
        cluster_count_max = 14;

        det_reset_in_traffic(0);
        det_reset_in_traffic(1);
        ahb_reset_in_traffic(0);
        ahb_reset_in_traffic(1);
        shutter_over_release();
        lone_frame();
        check_errors("at the end");
    endtask

    // ========================================================================
    // Resets at their minimum length
    // ========================================================================

    // Both resets from the power-up state, overlapping in a random order
    task automatic power_up_minimum();
        #1;
        fork
            minimum_resets(1, 1);
            begin
                wait (rst_det_n === 1'b0);
                reset_edge = det_edge + 1;
            end
        join
        wait_ahb_release();
        reg_check(ADDR_ID, ID_VALUE, "ID in the first cycle after power-up");
        fork
            matrix_start_earliest();
            reads_after_det_reset(ADDR_FRAME, FRAME_RESET, "FRAME after power-up");
        join
        check_det_reset_values("after power-up");
        wait_sweep_done();
        reg_check(ADDR_FRAME, 32'h0, "FRAME after the clear sweep");
    endtask

    // Traffic in a random state, a status read in flight, then one of the
    // kinds of minimum reset: 0 detector alone, 1 AHB alone, 2 both.
    task automatic reset_from_traffic(int kind);
        bit det = (kind != 1);
        bit ahb = (kind != 0);
        int state;
        int beats;
        logic [31:0] data;
        logic [31:0] value;
        bit error;
        bit aborted;
        bit waiting;
        longint dead_first;
        longint dead_last;

        state = random_below(3);
        note($sformatf("minimum reset of kind %0d from traffic state %0d", kind, state));
        scan_source = SCANS_CLUSTERS;
        ready_mode = READY_STALLS;
        shutter_at(det_edge + random_range(3, 9), 1'b1);
        case (state)
            0: wait_det(random_range(1, 3 * ROWS * row_spacing));
            1: begin
                wait_det(ROWS * row_spacing);
                shutter = 1'b0;
                wait_det(random_range(1, DRAIN_CYCLES + 4));
            end
            default: begin
                wait_det(ROWS * row_spacing);
                shutter = 1'b0;
                beats = random_range(1, BEATS / 2);
                while (beat_index < beats) @(negedge clk_det);
            end
        endcase

        waiting = 0;
        dead_first = model.dead_time;
        fork
            ahb_transfer(ADDR_DEAD_TIME, 0, 3'd2, 32'd0, data, error, aborted);
            begin
                wait (master_phase != 0);
                #(ahb_period_ns * real'(random_range(5, 500)) / 100.0);
                waiting = (master_phase != 0) && !(master_phase == 2 && hreadyout === 1'b1);
                dead_last = model.dead_time;
                if (random_below(2) == 0) shutter = 1'b0;
                minimum_resets(det, ahb);
            end
        join
        if (det && !ahb && waiting && !aborted) begin
            check_cut_by_det_reset(error, data, dead_first, dead_last, ahb_address_edge, ahb_error_edge, ahb_ready_edge,
                                   "status read waiting at the detector reset");
        end
        if (!ahb && aborted) fail("status read cut by a detector reset alone");

        if (ahb) begin
            wait_ahb_release();
            reg_check(ADDR_ID, ID_VALUE, "ID in the first cycle after an AHB reset");
        end
        if (det) begin
            fork
                matrix_start_earliest();
                reads_after_det_reset(ADDR_NOISE_FLOOR, 32'h0, "NOISE_FLOOR after a minimum detector reset");
            join
            check_det_reset_values("after a minimum detector reset");
            check_frame_register("after a minimum detector reset");
            shutter = 1'b0;
            wait_sweep_done();
            random_config();
            write_all_trims(TRIMS_RANDOM);
        end else begin
            ahb_transfer(ADDR_ERRORS, 0, 3'd2, 32'd0, value, error, aborted);
            if (error || aborted || value != model.errors) fail($sformatf("ERRORS after an AHB reset: data %h error %b", value, error));
            shutter = 1'b0;
            wait_frames_done();
            check_det_unchanged("after a minimum AHB reset");
            check_frame_register("after a minimum AHB reset");
        end
        random_frame(1, READY_STALLS);
        check_dead_time("after a minimum reset from traffic");
        check_errors("after a minimum reset from traffic");
    endtask

    // A detector-domain write or read with the chosen resets asserted a
    // number of clk_det cycles after its address phase is driven. The
    // access must end, the register must hold the old value, the new one or
    // its reset value as stated, and the next access must get its own data.
    task automatic cut_transfer(bit write, int offset, int kind);
        bit det = (kind != 1);
        bit ahb = (kind != 0);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] other_value;
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] later;
        bit error;
        bit aborted;
        bit cut_error;
        bit cut_aborted;
        int phase;
        logic ready;
        string operation;
        string where;

        operation = write ? "write" : "read";
        where = $sformatf("%s cut %0d clk_det cycles in by reset kind %0d", operation, offset, kind);
        old_value   = value_other_than(32'h0, 32'h0, 8);
        new_value   = value_other_than(old_value, old_value, 8);
        other_value = value_other_than(old_value, new_value, 11);
        reg_write(ADDR_NOISE_FLOOR, old_value);
        reg_write(ADDR_THRESHOLD0 + 4, other_value);

        fork
            ahb_transfer(ADDR_NOISE_FLOOR, write, 3'd2, new_value, data, error, aborted);
            begin
                @(negedge clk_ahb);
                #(det_period_ns * (real'(offset) + random_fraction()));
                phase = master_phase;
                ready = hreadyout;
                minimum_resets(det, ahb);
            end
        join

        // outcome of the cut access
        cut_error   = error;
        cut_aborted = aborted;
        if (phase == 0 && (cut_error || cut_aborted)) fail($sformatf("%s: access done before the reset later failed", where));
        if (!ahb && cut_aborted) fail($sformatf("%s: aborted without an AHB reset", where));
        if (det && !ahb && phase != 0 && !(phase == 2 && ready === 1'b1) && !cut_aborted) begin
            check_cut_by_det_reset(cut_error, data, write ? -1 : longint'(old_value), write ? -1 : longint'(old_value),
                                   ahb_address_edge, ahb_error_edge, ahb_ready_edge, {where, ": waiting access"});
        end
        if (!write && !cut_error && !cut_aborted && data !== old_value) fail($sformatf("%s: read %h, expected %h", where, data, old_value));

        // first access allowed after the resets, to another register
        if (ahb) wait_ahb_release();
        if (det) begin
            reads_after_det_reset(ADDR_THRESHOLD0 + 4, 32'h0, {"THRESHOLD1 after a ", where});
        end else begin
            ahb_transfer(ADDR_THRESHOLD0 + 4, 0, 3'd2, 32'd0, value, error, aborted);
            if (error || aborted || value !== other_value) fail($sformatf("%s: THRESHOLD1 in the first cycle after the reset: data %h error %b aborted %b, expected %h", where, value, error, aborted, other_value));
        end

        // no half-done write appears later
        reg_read(ADDR_NOISE_FLOOR, value);
        if (det) begin
            if (value !== 32'h0) fail($sformatf("%s: NOISE_FLOOR %h, expected its reset value", where, value));
        end else if (!write || (cut_error && !cut_aborted)) begin
            if (value !== old_value) fail($sformatf("%s: NOISE_FLOOR %h, expected the old value %h", where, value, old_value));
        end else if (!cut_aborted) begin
            if (value !== new_value) fail($sformatf("%s: NOISE_FLOOR %h, expected the new value %h", where, value, new_value));
        end else if (value !== old_value && value !== new_value) begin
            fail($sformatf("%s: NOISE_FLOOR %h, expected %h or %h", where, value, old_value, new_value));
        end
        wait_det(40);
        reg_read(ADDR_NOISE_FLOOR, later);
        if (later !== value) fail($sformatf("%s: NOISE_FLOOR changed from %h to %h after the reset", where, value, later));
        model.noise_floor  = int'(later[7:0]);
        model.threshold[1] = det ? 0 : int'(other_value);
    endtask

    // ========================================================================
    // Resets with the next transfer held on the bus
    // ========================================================================

    // A NOISE_FLOOR access waits on the bridge while the master holds a
    // THRESHOLD1 write on the bus as its next address phase. One minimum
    // reset alone falls a number of clk_det cycles after the access's address
    // phase is driven, on odd offsets just before a clk_ahb edge. The master
    // drives IDLE from the assertion of rst_ahb_n on, and drops the write in
    // the second ERROR cycle at random. Both transfers must end as stated for
    // the reset, and THRESHOLD1 changes only by its own write once sampled.
    task automatic cut_with_next_held(bit write, int offset, bit ahb);
        logic [31:0] old_floor;
        logic [31:0] new_floor;
        logic [31:0] old_threshold;
        logic [31:0] new_threshold;
        logic [31:0] data;
        logic [31:0] floor;
        logic [31:0] threshold;
        logic [31:0] value;
        bit error;
        bit aborted;
        bit cut_error;
        bit cut_aborted;
        bit waiting;
        int phase;
        logic ready;
        next_state_t next_at_fall;
        realtime fall;
        string operation;
        string reset_name;
        string where;

        operation  = write ? "write" : "read";
        reset_name = ahb ? "AHB" : "detector";
        where = $sformatf("NOISE_FLOOR %s with a THRESHOLD1 write held behind it, %s reset %0d clk_det cycles in", operation, reset_name, offset);
        old_floor     = value_other_than(32'h0, 32'h0, 8);
        new_floor     = value_other_than(old_floor, old_floor, 8);
        old_threshold = value_other_than(old_floor, new_floor, 11);
        new_threshold = value_other_than(old_threshold, new_floor, 11);
        reg_write(ADDR_NOISE_FLOOR, old_floor);
        reg_write(ADDR_THRESHOLD0 + 4, old_threshold);

        ahb_post_next(ADDR_THRESHOLD0 + 4, 1, new_threshold, random_below(2) == 0);
        fork
            ahb_transfer(ADDR_NOISE_FLOOR, write, 3'd2, new_floor, data, error, aborted);
            begin
                @(negedge clk_ahb);
                #(det_period_ns * real'(offset));
                if (offset % 2 == 1) begin
                    fall = ahb_rise_time + ahb_period_ns;
                    while (fall - $realtime < 0.25) fall += ahb_period_ns;
                    #(fall - $realtime - real'(random_range(20, 200)) / 1000.0);
                end else begin
                    #(det_period_ns * random_fraction());
                end
                phase = master_phase;
                ready = hreadyout;
                next_at_fall = next_state;
                if (ahb) assert_ahb_reset_idle();
                else assert_det_reset();
                #(reset_min_ns());
                if (ahb) release_ahb_reset();
                else release_det_reset();
            end
        join
        cut_error   = error;
        cut_aborted = aborted;
        while (next_state == NEXT_POSTED || next_state == NEXT_ON_BUS || next_state == NEXT_SAMPLED) @(negedge clk_ahb);
        note($sformatf("%s: access error %b aborted %b, write behind it %s", where, cut_error, cut_aborted, next_state.name()));

        // both transfers against the reset
        waiting = phase != 0 && !(phase == 2 && ready === 1'b1);
        if (phase == 0 && (cut_error || cut_aborted)) fail($sformatf("%s: access done before the reset later failed", where));
        if (!ahb && cut_aborted) fail($sformatf("%s: aborted without an AHB reset", where));
        if (!ahb && waiting && !cut_aborted) begin
            check_cut_by_det_reset(cut_error, data, write ? -1 : longint'(old_floor), write ? -1 : longint'(old_floor),
                                   ahb_address_edge, ahb_error_edge, ahb_ready_edge, {where, ": access"});
        end
        if (!write && !cut_error && !cut_aborted && data !== old_floor) fail($sformatf("%s: read %h, expected %h", where, data, old_floor));
        if (!ahb && next_state == NEXT_CUT) fail($sformatf("%s: write behind it cut without an AHB reset", where));
        if (!ahb && next_state == NEXT_ENDED && (next_at_fall == NEXT_ON_BUS || next_at_fall == NEXT_SAMPLED)) begin
            check_cut_by_det_reset(next_error, next_read_data, -1, -1, next_address_edge, next_error_edge, next_ready_edge, {where, ": write behind it"});
        end

        // first access allowed after the reset, then the values it left
        if (ahb) begin
            wait_ahb_release();
            ahb_transfer(ADDR_THRESHOLD0 + 4, 0, 3'd2, 32'd0, threshold, error, aborted);
            if (error || aborted) fail($sformatf("%s: THRESHOLD1 read in the first cycle after the reset: error %b aborted %b", where, error, aborted));
        end else begin
            reads_after_det_reset(ADDR_THRESHOLD0 + 4, 32'h0, {"THRESHOLD1 after a ", where});
            reg_read(ADDR_THRESHOLD0 + 4, threshold);
        end
        reg_read(ADDR_NOISE_FLOOR, floor);
        if (!ahb) begin
            if (floor !== 32'h0) fail($sformatf("%s: NOISE_FLOOR %h, expected its reset value", where, floor));
        end else begin
            if (!write || (cut_error && !cut_aborted)) begin
                if (floor !== old_floor) fail($sformatf("%s: NOISE_FLOOR %h, expected the old value %h", where, floor, old_floor));
            end else if (!cut_aborted) begin
                if (floor !== new_floor) fail($sformatf("%s: NOISE_FLOOR %h, expected the new value %h", where, floor, new_floor));
            end else if (floor !== old_floor && floor !== new_floor) begin
                fail($sformatf("%s: NOISE_FLOOR %h, expected %h or %h", where, floor, old_floor, new_floor));
            end
            case (next_state)
                NEXT_ENDED: value = next_error ? old_threshold : new_threshold;
                NEXT_CUT:   value = (threshold === new_threshold) ? new_threshold : old_threshold;
                default:    value = old_threshold;
            endcase
            if (threshold !== value) begin
                fail($sformatf("%s: THRESHOLD1 %h, expected %h (old %h, its write of %h %s)", where, threshold, value, old_threshold, new_threshold, next_state.name()));
            end
            for (int k = 0; k < BINS; k++) begin
                if (k != 1) reg_check(ADDR_THRESHOLD0 + 13'(4 * k), 32'(model.threshold[k]), $sformatf("THRESHOLD%0d after a %s", k, where));
            end
        end

        // nothing half done appears later
        wait_det(40);
        reg_read(ADDR_NOISE_FLOOR, value);
        if (value !== floor) fail($sformatf("%s: NOISE_FLOOR changed from %h to %h after the reset", where, floor, value));
        reg_read(ADDR_THRESHOLD0 + 4, value);
        if (value !== threshold) fail($sformatf("%s: THRESHOLD1 changed from %h to %h after the reset", where, threshold, value));
        model.noise_floor  = int'(floor[7:0]);
        model.threshold[1] = int'(threshold[10:0]);
        next_state = NEXT_NONE;
    endtask

    task automatic test_resets_minimum();
        int span;

        power_up_minimum();
        random_config();
        write_all_trims(TRIMS_RANDOM);
        cluster_count_max = 14;
        random_frame(1, READY_HIGH);

        for (int kind = 0; kind < 3; kind++) reset_from_traffic(kind);

        note("minimum resets in every clk_det cycle of a crossing access");
        matrix_on = 0;
        shutter = 1'b0;
        wait_frames_done();
        reg_write(ADDR_NOISE_FLOOR, 32'h11);
        span = 2 * (ahb_wait_cycles + 2) + 2;
        note($sformatf("a detector-domain write takes %0d wait states, %0d clk_det offsets swept", ahb_wait_cycles, span + 1));
        for (int write = 0; write < 2; write++) begin
            for (int offset = 0; offset <= span; offset++) begin
                for (int kind = 0; kind < 3; kind++) cut_transfer(write, offset, kind);
            end
        end

        // over the access and the write held behind it
        note("minimum resets alone with the next transfer held on the bus");
        span = 2 * (2 * ahb_wait_cycles + 4) + 2;
        for (int write = 0; write < 2; write++) begin
            for (int offset = 0; offset <= span; offset++) begin
                for (int ahb = 0; ahb < 2; ahb++) cut_with_next_held(write, offset, ahb);
            end
        end
        wait_sweep_done();
        matrix_start(det_edge + 2);
        lone_frame();
        check_errors("at the end");
    endtask
