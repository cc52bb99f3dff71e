// ============================================================================
// csc_tb.sv
// Self-checking testbench of csc_top
// ============================================================================

module csc_tb;

    import csc_model_pkg::*;
    import csc_tb_pkg::*;

    // ========================================================================
    // Run settings
    // ========================================================================

    string       test_name;
    int          seed;
    real         det_period_ns;
    real         ahb_period_ns;
    real         ahb_offset_ns;
    bit          start_test = 0;
    bit          trace;

    // ========================================================================
    // Ports
    // ========================================================================

    logic         clk_det;
    logic         clk_ahb;
    logic         rst_det_n;
    logic         rst_ahb_n;
    logic [511:0] row_pixels;
    logic [3:0]   row_strobe;
    logic         shutter;
    logic [63:0]  rdo_data;
    logic         rdo_valid;
    logic         rdo_last;
    logic         rdo_ready;
    logic         hsel;
    logic [12:0]  haddr;
    logic [1:0]   htrans;
    logic         hwrite;
    logic [2:0]   hsize;
    logic [31:0]  hwdata;
    logic         hready;
    logic [31:0]  hrdata;
    logic         hreadyout;
    logic         hresp;
    logic         scan_en;
    logic         test_mode;
    logic [8:0]   scan_in;
    logic [8:0]   scan_out;

    assign hready = hreadyout;

    csc_top dut (
        .clk_det    (clk_det),
        .rst_det_n  (rst_det_n),
        .clk_ahb    (clk_ahb),
        .rst_ahb_n  (rst_ahb_n),
        .row_pixels (row_pixels),
        .row_strobe (row_strobe),
        .shutter    (shutter),
        .rdo_data   (rdo_data),
        .rdo_valid  (rdo_valid),
        .rdo_last   (rdo_last),
        .rdo_ready  (rdo_ready),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
        .hrdata     (hrdata),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ========================================================================
    // Model and random numbers
    // ========================================================================

    csc_model    model;
    csc_stimulus stimulus;

    function automatic int unsigned random32();
        return stimulus.random32();
    endfunction

    function automatic int random_below(int limit);
        return stimulus.random_below(limit);
    endfunction

    function automatic int random_range(int low, int high);
        return stimulus.random_range(low, high);
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    initial begin
        clk_det = 1'b0;
        wait (det_period_ns > 0.0);
        forever #(det_period_ns / 2.0) clk_det = ~clk_det;
    end

    initial begin
        clk_ahb = 1'b0;
        wait (ahb_period_ns > 0.0);
        #(ahb_offset_ns);
        forever #(ahb_period_ns / 2.0) clk_ahb = ~clk_ahb;
    end

    // ========================================================================
    // Detector domain bookkeeping
    // ========================================================================

    // An edge is functional once DET_RELEASE_EDGE edges have passed since
    // rst_det_n rose, or in test mode while the pin is high.
    int           det_release_count;
    bit           outputs_judged;

    bit           previous_valid;
    longint       previous_edge;
    bit           previous_functional;
    bit           previous_pin;
    logic [3:0]   previous_strobe;
    logic [511:0] previous_pixels;

    // histogram writes of events, for latency and matching
    typedef struct {
        int     strip;
        int     address;
        int     pixel;
        int     row;
        int     column;
        longint complete_edge;
    } expected_write_t;

    expected_write_t outstanding [$];
    bit           loose_events;
    int           max_latency;
    int           min_latency;
    int           latency_of [STRIPS][ROWS][COLUMNS];
    int           unexpected_writes;
    longint       first_event_write;
    longint       last_event_write;
    int           event_writes;
    sram_write_t  trim_log [$];
    longint       reset_edge;

    // Every histogram word that the DUT wrote with a count, whatever the
    // model expected, for measurements taken from outside. The bin is that
    // of the pixel's last write, from its word and byte mask.
    bit           written [STRIPS][ROWS][COLUMNS];
    int           written_bin [STRIPS][ROWS][COLUMNS];

    task automatic reset_bookkeeping();
        previous_valid = 0;
        outstanding.delete();
    endtask

    function automatic void process_writes(longint edge_number, output int zero_writes);
        int found;
        int latency;
        sram_write_t item;

        zero_writes = 0;
        while (write_log.size() > 0 && write_log[0].edge_number <= edge_number) begin
            item = write_log.pop_front();

            // writes registered before a detector reset finish after it
            if (item.edge_number <= reset_edge) continue;

            if (item.macro_index == INSTANCE_TRIM0 || item.macro_index == INSTANCE_TRIM1) begin
                trim_log.push_back(item);
                continue;
            end
            if (item.macro_index < 0) continue;

            if (trace && item.data != 0) note($sformatf("u_hist%0d write edge %0d word %0d data %h mask %h", item.macro_index, item.edge_number, item.address, item.data, item.mask));
            if (item.data == 32'd0) begin
                if (item.mask != 4'hF) fail($sformatf("histogram clear with mask %h", item.mask));
                zero_writes++;
                continue;
            end

            written[item.macro_index][item.address / 32][(item.address / 2) % COLUMNS] = 1;
            written_bin[item.macro_index][item.address / 32][(item.address / 2) % COLUMNS] = 2 * (item.address % 2) + (item.mask[2] ? 1 : 0);

            // an event write: oldest expected write of that word
            found = -1;
            foreach (outstanding[i]) begin
                if (outstanding[i].strip == item.macro_index && outstanding[i].address == item.address) begin
                    found = i;
                    break;
                end
            end
            if (found < 0) begin
                unexpected_writes++;
                if (!loose_events) begin
                    fail($sformatf("histogram write of u_hist%0d word %0d data %h matches no counted event", item.macro_index, item.address, item.data));
                end
                continue;
            end
            latency = int'(item.edge_number - outstanding[found].complete_edge);
            latency_of[outstanding[found].strip][outstanding[found].row][outstanding[found].column] = latency;
            if (latency > max_latency) max_latency = latency;
            if (latency < min_latency) min_latency = latency;
            if (first_event_write < 0) first_event_write = item.edge_number;
            last_event_write = item.edge_number;
            event_writes++;
            outstanding.delete(found);
        end
    endfunction

    // Edges are processed one edge late, once the SRAM models have logged
    // the writes taken on them.
    function automatic void process_edge(longint edge_number, bit functional, bit pin, logic [3:0] strobe, logic [511:0] pixels);
        int zero_writes;
        event_t item;
        expected_write_t write;

        process_writes(edge_number, zero_writes);
        model.step(edge_number, functional ? pin : 1'b0, zero_writes);

        if (functional) begin
            for (int s = 0; s < STRIPS; s++) begin
                if (strobe[s]) begin
                    if (trace && s == 0) note($sformatf("capture strip 0 row %0d on edge %0d", model.row_index[0], edge_number));
                    model.capture(s, edge_number, pixels[128 * s +: 128]);
                end
            end
        end

        while (model.formed.size() > 0) begin
            item = model.formed.pop_front();
            if (trace) note($sformatf("model event strip %0d row %0d column %0d energy %0d bin %0d counted %b",
                                      item.strip, item.row, item.column, item.energy, item.bin, item.counted));
            if (!item.counted) continue;
            write.strip   = item.strip;
            write.address = item.pixel * 2 + item.bin / 2;
            write.pixel   = item.pixel;
            write.row     = item.row;
            write.column  = item.column;
            write.complete_edge = (item.row == ROWS - 1) ? model.capture_edge[item.strip][ROWS - 1]
                                                         : model.capture_edge[item.strip][item.row + 1];
            outstanding.push_back(write);
        end
    endfunction

    always @(posedge clk_det) begin
        bit functional;

        det_edge = det_edge + 1;
        functional = rst_det_n && (test_mode || det_release_count >= DET_RELEASE_EDGE);
        if (!rst_det_n) det_release_count = 0;
        else if (det_release_count < DET_RELEASE_EDGE) det_release_count++;

        if (!functional && !test_mode && outputs_judged && rdo_valid !== 1'b0) begin
            fail("rdo_valid high before the detector domain left reset");
        end

        if (previous_valid) begin
            process_edge(previous_edge, previous_functional, previous_pin, previous_strobe, previous_pixels);
        end
        previous_valid      = 1;
        previous_edge       = det_edge;
        previous_functional = functional;
        previous_pin        = shutter;
        previous_strobe     = row_strobe;
        previous_pixels     = row_pixels;
    end

    // ========================================================================
    // Resets
    // ========================================================================

    bit           matrix_on;
    int           matrix_row;

    // random strobes and pixels while rst_det_n is low, which the block
    // must ignore
    bit           reset_strobes;

    task automatic assert_det_reset();
        rst_det_n = 1'b0;
        det_release_count = 0;
        det_reset_count++;
        reset_edge = det_edge;
        previous_valid = 0;
        matrix_on = 0;
        matrix_row = 0;
        model.reset();
        abort_readout();
        outstanding.delete();
        write_log.delete();
    endtask

    realtime      det_rise_time;

    task automatic release_det_reset();
        rst_det_n = 1'b1;
        det_rise_time = $realtime;
    endtask

    // ========================================================================
    // Matrix
    // ========================================================================

    typedef enum {SCANS_ZERO, SCANS_CLUSTERS} scan_source_t;

    csc_scan      scan_queue [$];
    csc_scan      current_scan;
    scan_source_t scan_source;
    int           cluster_count_max;
    int           noise_amplitude;
    int           row_spacing;
    longint       next_capture;
    logic [3:0]   late_pending;

    // Start the scan so that row 0 is captured on the given edge
    task automatic matrix_start(longint first_capture);
        next_capture = first_capture;
        matrix_row   = 0;
        matrix_on    = 1;
    endtask

    // Strobes are driven on the falling edge before their capture edge.
    always @(negedge clk_det) begin
        logic [3:0] late;

        if (late_pending != 4'b0000) begin
            row_strobe   = late_pending;
            late_pending = 4'b0000;
        end else if (matrix_on && rst_det_n && det_edge + 1 >= next_capture) begin
            if (matrix_row == 0) begin
                if (scan_queue.size() > 0) current_scan = scan_queue.pop_front();
                else if (scan_source == SCANS_CLUSTERS) current_scan = stimulus.cluster_scan(cluster_count_max, noise_amplitude);
                else current_scan = new();
            end
            late = current_scan.late[matrix_row];
            for (int b = 0; b < STRIPS - 1; b++) begin
                if (late[b] != late[b + 1]) model.mark_late(b, matrix_row);
            end
            row_pixels   = current_scan.row_slice(matrix_row);
            row_strobe   = ~late;
            late_pending = late;
            matrix_row   = (matrix_row + 1) % ROWS;
            next_capture = det_edge + 1 + row_spacing;
        end else if (reset_strobes && !rst_det_n) begin
            row_strobe = 4'(random32());
            row_pixels = {16{random32()}};
        end else begin
            row_strobe = 4'b0000;
            row_pixels = {16{random32()}};
        end
    end

    // ========================================================================
    // Readout sink and checker
    // ========================================================================

    typedef enum {READY_HIGH, READY_TOGGLE, READY_STALLS, READY_LOW, READY_ENDS} ready_mode_t;

    ready_mode_t  ready_mode;
    int           stall_left;
    int           beat_index;
    int           frames_read;
    int           frames_aborted;
    bit           held_valid;
    logic [63:0]  held_data;
    bit           held_last;
    longint       frame_first_beat;
    bit           frame_ready_high;
    int           readout_cycles;
    int           readout_cycles_seen;
    bit           check_frames;

    task automatic abort_readout();
        if (beat_index > 0) frames_aborted++;
        beat_index = 0;
        held_valid = 0;
    endtask

    always @(negedge clk_det) begin
        case (ready_mode)
            READY_HIGH:   rdo_ready = 1'b1;
            READY_LOW:    rdo_ready = 1'b0;
            READY_TOGGLE: rdo_ready = ~rdo_ready;

            // low for five cycles before each of the first and last beats
            READY_ENDS: begin
                if ((beat_index <= 1 || beat_index >= BEATS - 2) && stall_left < 5) begin
                    rdo_ready = 1'b0;
                    stall_left++;
                end else begin
                    rdo_ready  = 1'b1;
                    stall_left = 0;
                end
            end
            default: begin
                if (stall_left > 0) begin
                    stall_left--;
                end else begin
                    rdo_ready  = ~rdo_ready;
                    stall_left = rdo_ready ? random_range(1, 60) : random_range(1, 300);
                end
            end
        endcase
    end

    always @(posedge clk_det) begin
        csc_frame frame;
        logic [63:0] expected;

        if (!rst_det_n) begin
            if (outputs_judged && rdo_valid !== 1'b0) fail("rdo_valid high while the detector domain is in reset");
        end else if (outputs_judged) begin
            if (held_valid) begin
                if (rdo_valid !== 1'b1) fail("rdo_valid fell before its beat was taken");
                else if (rdo_data !== held_data || rdo_last !== held_last) fail("rdo_data or rdo_last changed before the beat was taken");
            end
            held_valid = 0;

            if (rdo_valid === 1'b1) begin
                if (model.readout_queue.size() == 0) begin
                    fail($sformatf("readout beat %h with no frame due", rdo_data));
                end else if (rdo_ready) begin
                    frame = model.frames[model.readout_queue[0]];
                    if (beat_index == 0) begin
                        frame_first_beat = det_edge;
                        frame_ready_high = 1;
                    end
                    expected = frame.beat(beat_index);
                    if (check_frames && rdo_data !== expected) begin
                        fail($sformatf("frame %0d beat %0d (pixel %0d strip %0d): got %h, expected %h",
                                       model.readout_queue[0], beat_index, beat_index / 4, beat_index % 4, rdo_data, expected));
                    end
                    if (rdo_last !== (beat_index == BEATS - 1)) begin
                        fail($sformatf("rdo_last is %b on beat %0d", rdo_last, beat_index));
                    end
                    beat_index++;
                    if (beat_index == BEATS) begin
                        if (frame_ready_high) begin
                            readout_cycles = int'(det_edge - frame_first_beat + 1);
                            readout_cycles_seen = 1;
                        end
                        model.frames.delete(model.readout_queue[0]);
                        void'(model.readout_queue.pop_front());
                        beat_index = 0;
                        frames_read++;
                    end
                end else begin
                    held_valid = 1;
                    held_data  = rdo_data;
                    held_last  = rdo_last;
                end
            end
            if (beat_index > 0 && !rdo_ready) frame_ready_high = 0;
        end
    end

    // ========================================================================
    // Detector reset as the AHB domain sees it
    // ========================================================================

    // The AHB domain sees the detector reset from the second clk_ahb edge
    // after rst_det_n falls until the fourth edge after it rises. A change
    // closer to the first edge than SYNC_WINDOW_NS may be taken one edge
    // late, so each edge keeps an early and a late view and either is
    // accepted. The view is unknown before the first fall has been seen, in
    // test mode and for a while after two changes closer than the stages.
    localparam real SYNC_WINDOW_NS  = 0.5;
    localparam int  VIEW_ON_EDGES   = 2;
    localparam int  VIEW_OFF_EDGES  = 4;
    localparam int  VIEW_HISTORY    = 256;

    longint       ahb_edge = 0;
    realtime      det_pin_time = 0;
    int           det_pin_edges = 1000;
    bit           det_pin_close = 0;
    int           det_falls = 0;
    longint       view_known_from = 1 << 40;
    longint       view_unknown_until = -1;
    bit           view_early = 0;
    bit           view_late = 0;
    bit           view_early_at [VIEW_HISTORY];
    bit           view_late_at [VIEW_HISTORY];
    bit           view_known_at [VIEW_HISTORY];

    // edges of the latest fall and rise on which each view changed
    longint       view_on_early = -1;
    longint       view_on_late = -1;
    longint       view_off_early = -1;
    longint       view_off_late = -1;

    always @(rst_det_n) begin
        if (det_pin_edges < VIEW_OFF_EDGES + 2) view_unknown_until = ahb_edge + 2 * VIEW_OFF_EDGES;
        det_pin_time  = $realtime;
        det_pin_edges = 0;
        if (rst_det_n === 1'b0) begin
            if (det_falls == 0) view_known_from = ahb_edge + VIEW_ON_EDGES + 2;
            det_falls++;
            view_on_early = -1;
            view_on_late  = -1;
        end else begin
            view_off_early = -1;
            view_off_late  = -1;
        end
    end

    realtime      ahb_rise_time = 0;

    always @(posedge clk_ahb) begin
        int late_edges;

        ahb_edge++;
        ahb_rise_time = $realtime;
        if (det_pin_edges < 1000) det_pin_edges++;
        if (det_pin_edges == 1) det_pin_close = ($realtime - det_pin_time < SYNC_WINDOW_NS);

        if (rst_det_n === 1'b0) begin
            late_edges = VIEW_ON_EDGES + (det_pin_close ? 1 : 0);
            if (det_pin_edges == VIEW_ON_EDGES) begin
                view_early    = 1'b1;
                view_on_early = ahb_edge;
            end
            if (det_pin_edges == late_edges) begin
                view_late    = 1'b1;
                view_on_late = ahb_edge;
            end
        end else if (det_falls > 0) begin
            late_edges = VIEW_OFF_EDGES + (det_pin_close ? 1 : 0);
            if (det_pin_edges == VIEW_OFF_EDGES) begin
                view_early     = 1'b0;
                view_off_early = ahb_edge;
            end
            if (det_pin_edges == late_edges) begin
                view_late     = 1'b0;
                view_off_late = ahb_edge;
            end
        end

        view_early_at[ahb_edge % VIEW_HISTORY] = view_early;
        view_late_at[ahb_edge % VIEW_HISTORY]  = view_late;
        view_known_at[ahb_edge % VIEW_HISTORY] = !test_mode && ahb_edge >= view_known_from && ahb_edge > view_unknown_until;
    end

    // Whether the AHB domain may see the detector reset in the given state
    // during the cycle that follows an edge
    function automatic bit view_may_be(longint edge_number, bit value);
        int index = int'(edge_number % VIEW_HISTORY);

        if (edge_number < 1 || ahb_edge - edge_number >= VIEW_HISTORY || !view_known_at[index]) return 1;
        return view_early_at[index] == value || view_late_at[index] == value;
    endfunction

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_BUSY   = 2'b01;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;

    bit           ahb_judged;
    int           ahb_wait_cycles;
    realtime      ahb_done_time;
    longint       ahb_done_edge;

    // clk_ahb edges of the last transfer: the edge that sampled its address,
    // the edge that registered its first ERROR cycle (-1 for none) and the
    // edge that registered hreadyout high
    longint       ahb_address_edge;
    longint       ahb_error_edge;
    longint       ahb_ready_edge;

    // clk_ahb edges since rst_ahb_n rose, up to the release edge
    int           ahb_release_count;

    always @(posedge clk_ahb) begin
        if (!rst_ahb_n) ahb_release_count = 0;
        else if (ahb_release_count < AHB_RELEASE_EDGE) ahb_release_count++;
    end

    always @(negedge clk_ahb) begin
        if ((!rst_ahb_n || ahb_release_count < AHB_RELEASE_EDGE) && ahb_judged) begin
            if (hreadyout !== 1'b1 || hresp !== 1'b0) fail("AHB outputs not idle while the AHB domain is in reset");
        end
    end

    // One process drives every transfer; tests post a request and wait for
    // it. This keeps the transfer code out of each call site.
    logic [12:0]  request_address;
    bit           request_write;
    logic [2:0]   request_size;
    logic [31:0]  request_data;
    logic [1:0]   request_trans;
    int           request_count;
    int           done_count;
    logic [31:0]  result_data;
    bit           result_error;
    bit           result_aborted;

    // 0 idle, 1 address phase driven, 2 data phase
    int           master_phase;

    // A transfer posted with ahb_post_next is driven as the next address
    // phase through the data phase of the current one, as AHB-Lite allows
    // in wait states, and is sampled on the edge that ends the current one.
    // With next_cancel set the master drops it in the second ERROR cycle.
    typedef enum {NEXT_NONE, NEXT_POSTED, NEXT_ON_BUS, NEXT_SAMPLED, NEXT_ENDED, NEXT_DROPPED, NEXT_CUT} next_state_t;

    next_state_t  next_state = NEXT_NONE;
    logic [12:0]  next_address;
    bit           next_write;
    logic [31:0]  next_data;
    bit           next_cancel;
    bit           next_error;
    logic [31:0]  next_read_data;
    longint       next_address_edge;
    longint       next_error_edge;
    longint       next_ready_edge;

    function automatic void ahb_post_next(logic [12:0] address, bit write, logic [31:0] data, bit cancel);
        next_address = address;
        next_write   = write;
        next_data    = data;
        next_cancel  = cancel;
        next_state   = NEXT_POSTED;
    endfunction

    function automatic void drive_idle();
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        haddr  = 13'(random32());
        hwrite = 1'b0;
    endfunction

    // Bus idle at once, with a next transfer still on the bus dropped
    function automatic void drop_next();
        if (next_state == NEXT_ON_BUS) drive_idle();
        if (next_state == NEXT_POSTED || next_state == NEXT_ON_BUS) next_state = NEXT_DROPPED;
    endfunction

    task automatic ahb_transfer(input logic [12:0] address, input bit write, input logic [2:0] size,
                                input logic [31:0] data, output logic [31:0] read_data,
                                output bit error, output bit aborted, input logic [1:0] trans = TRANS_NONSEQ);
        request_address = address;
        request_write   = write;
        request_size    = size;
        request_data    = data;
        request_trans   = trans;
        request_count++;
        wait (done_count == request_count);
        read_data = result_data;
        error     = result_error;
        aborted   = result_aborted;
    endtask

    // Transfers are driven on falling edges. One cut by rst_ahb_n ends as
    // aborted.
    initial begin : ahb_master
        bit first_error;
        int cycles;

        request_count = 0;
        done_count    = 0;
        forever begin
            wait (request_count != done_count);
            result_error   = 0;
            result_aborted = 0;
            result_data    = '0;
            begin : transfer
                @(negedge clk_ahb);
                if (!rst_ahb_n) begin
                    result_aborted = 1;
                    disable transfer;
                end
                hsel   = 1'b1;
                haddr  = request_address;
                htrans = request_trans;
                hwrite = request_write;
                hsize  = request_size;
                master_phase = 1;
                while (hreadyout !== 1'b1) begin
                    @(negedge clk_ahb);
                    if (!rst_ahb_n) begin
                        result_aborted = 1;
                        hsel   = 1'b0;
                        htrans = TRANS_IDLE;
                        disable transfer;
                    end
                end

                // data phase
                @(negedge clk_ahb);
                ahb_address_edge = ahb_edge;
                ahb_error_edge   = -1;
                master_phase = 2;
                if (next_state == NEXT_POSTED) begin
                    hsel   = 1'b1;
                    haddr  = next_address;
                    htrans = TRANS_NONSEQ;
                    hwrite = next_write;
                    hsize  = 3'd2;
                    next_state = NEXT_ON_BUS;
                end else begin
                    drive_idle();
                end
                hwdata = request_write ? request_data : random32();
                first_error = 0;
                cycles = 0;
                while (rst_ahb_n && hreadyout !== 1'b1 && cycles <= 4000) begin
                    if (hresp === 1'b1 && !first_error) begin
                        first_error    = 1;
                        ahb_error_edge = ahb_edge;
                        if (next_cancel) drop_next();
                    end
                    @(negedge clk_ahb);
                    cycles++;
                end
                if (cycles > 4000) fail($sformatf("AHB transfer to %h never ends", request_address));
                if (!rst_ahb_n || cycles > 4000) begin
                    result_aborted = 1;
                    drop_next();
                    disable transfer;
                end
                result_error    = (hresp === 1'b1);
                result_data     = hrdata;
                ahb_wait_cycles = cycles;
                ahb_done_time   = $realtime;
                ahb_done_edge   = det_edge;
                ahb_ready_edge  = ahb_edge;
                if (result_error && !first_error) fail($sformatf("ERROR response to %h without its first cycle", request_address));
                check_detector_view(request_address, request_write, request_size, request_trans, result_error, result_data,
                                    ahb_address_edge, ahb_error_edge, ahb_ready_edge);
                @(posedge clk_ahb);
            end
            if (result_aborted) drop_next();
            master_phase = 0;
            done_count++;

            // data phase of the next transfer, sampled on the edge just passed
            if (next_state == NEXT_ON_BUS) begin : next_transfer
                next_state = NEXT_SAMPLED;
                @(negedge clk_ahb);
                next_address_edge = ahb_edge;
                next_error_edge   = -1;
                drive_idle();
                hwdata = next_write ? next_data : random32();
                first_error = 0;
                cycles = 0;
                while (rst_ahb_n && hreadyout !== 1'b1 && cycles <= 4000) begin
                    if (hresp === 1'b1 && !first_error) begin
                        first_error     = 1;
                        next_error_edge = ahb_edge;
                    end
                    @(negedge clk_ahb);
                    cycles++;
                end
                if (cycles > 4000) fail($sformatf("AHB transfer to %h never ends", next_address));
                if (!rst_ahb_n || cycles > 4000) begin
                    next_state = NEXT_CUT;
                    disable next_transfer;
                end
                next_error      = (hresp === 1'b1);
                next_read_data  = hrdata;
                next_ready_edge = ahb_edge;
                if (next_error && !first_error) fail($sformatf("ERROR response to %h without its first cycle", next_address));
                check_detector_view(next_address, next_write, 3'd2, TRANS_NONSEQ, next_error, next_read_data, next_address_edge, next_error_edge, next_ready_edge);
                next_state = NEXT_ENDED;
                @(posedge clk_ahb);
            end
        end
    end

    // Every transfer against the AHB domain's view of the detector reset.
    // STATUS[0] returns the view in the cycle before the address edge. A
    // detector-domain access sampled while the view is 1 ends with ERROR at
    // once, and one that waits may end with OKAY only while the view is 0.
    function automatic bit is_detector_register(logic [12:0] address);
        return (address >= ADDR_NOISE_FLOOR && address <= ADDR_THRESHOLD0 + 12) ||
               (address >= ADDR_ERRORS && address <= ADDR_FRAME) || address >= ADDR_TRIM;
    endfunction

    function automatic void check_detector_view(logic [12:0] address, bit write, logic [2:0] size, logic [1:0] trans, bit error, logic [31:0] data,
                                                longint address_edge, longint error_edge, longint ready_edge);
        longint prior = address_edge - 1;

        if (trans != TRANS_NONSEQ || size != 3'd2 || address[1:0] != 2'd0) return;
        if (address == ADDR_STATUS && !write && !error && !view_may_be(prior, data[0])) begin
            if (data[0]) fail($sformatf("STATUS[0] reads 1 in the cycle after clk_ahb edge %0d, where the AHB domain does not see the detector reset", prior));
            else fail($sformatf("STATUS[0] reads 0 in the cycle after clk_ahb edge %0d, where the AHB domain sees the detector reset", prior));
        end
        if (!is_detector_register(address) || (write && (address == ADDR_DEAD_TIME || address == ADDR_FRAME))) return;
        if (!view_may_be(prior, 1'b0) && !error) begin
            fail($sformatf("access to %h sampled on clk_ahb edge %0d while the AHB domain sees the detector reset ended with OKAY", address, address_edge));
        end else if (!view_may_be(prior, 1'b0) && error_edge != address_edge) begin
            fail($sformatf("access to %h sampled on clk_ahb edge %0d while the AHB domain sees the detector reset: ERROR registered on edge %0d, not on the address edge",
                           address, address_edge, error_edge));
        end
        if (!error && !view_may_be(ready_edge - 1, 1'b0)) begin
            fail($sformatf("access to %h ended with OKAY on clk_ahb edge %0d after the AHB domain saw the detector reset", address, ready_edge));
        end
        if (error && ready_edge != error_edge + 1) begin
            fail($sformatf("ERROR to %h registered on clk_ahb edge %0d with hreadyout high on edge %0d, not a two-cycle response", address, error_edge, ready_edge));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Register access with model update
    // ------------------------------------------------------------------------

    function automatic bit is_config(logic [12:0] address);
        return (address >= ADDR_NOISE_FLOOR && address <= ADDR_THRESHOLD0 + 12) || address >= ADDR_TRIM;
    endfunction

    function automatic void model_write(logic [12:0] address, logic [31:0] data);
        int strip;
        int pixel;

        if (address == ADDR_NOISE_FLOOR) model.noise_floor = int'(data[7:0]);
        else if (address >= ADDR_THRESHOLD0 && address <= ADDR_THRESHOLD0 + 12) model.threshold[(address - ADDR_THRESHOLD0) / 4] = int'(data[10:0]);
        else if (address == ADDR_ERRORS) model.errors &= ~(data & 32'h1FFF);
        else if (address >= ADDR_TRIM) begin
            strip = (address - ADDR_TRIM) / 'h400;
            pixel = ((address - ADDR_TRIM) % 'h400) / 4;
            model.write_trim(strip, pixel, data);
        end
    endfunction

    task automatic reg_write(logic [12:0] address, logic [31:0] data);
        logic [31:0] read_data;
        bit error;
        bit aborted;
        int strip;
        int pixel;

        ahb_transfer(address, 1, 3'd2, data, read_data, error, aborted);
        if (aborted) begin
            fail($sformatf("write to %h cut by reset", address));
        end else if (error) begin
            fail($sformatf("write to %h ended with ERROR", address));
        end else begin
            model_write(address, data);
            if (address >= ADDR_TRIM) begin
                strip = (address - ADDR_TRIM) / 'h400;
                pixel = ((address - ADDR_TRIM) % 'h400) / 4;
                check_trim_write(strip, pixel, data);
            end
        end
    endtask

    // The trim write must have reached the right table and word.
    function automatic void check_trim_write(int strip, int pixel, logic [31:0] data);
        int target;
        int address;
        bit found;

        target = INSTANCE_TRIM0 + strip / 2;
        address  = (strip % 2) * PIXELS + pixel;
        found = 0;
        while (trim_log.size() > 0) begin
            sram_write_t item = trim_log.pop_front();
            if (item.macro_index == target && item.address == address && item.data == data && item.mask == 4'hF) found = 1;
            else fail($sformatf("trim table write to u_trim%0d word %0d data %h, expected word %0d data %h",
                                item.macro_index - INSTANCE_TRIM0, item.address, item.data, address, data));
        end
        if (!found) fail($sformatf("trim write of strip %0d pixel %0d not seen at u_trim%0d", strip, pixel, target - INSTANCE_TRIM0));
    endfunction

    task automatic reg_read(logic [12:0] address, output logic [31:0] data);
        bit error;
        bit aborted;

        ahb_transfer(address, 0, 3'd2, 32'd0, data, error, aborted);
        if (aborted) fail($sformatf("read of %h cut by reset", address));
        else if (error) fail($sformatf("read of %h ended with ERROR", address));
    endtask

    task automatic reg_check(logic [12:0] address, logic [31:0] expected, string name);
        logic [31:0] data;

        reg_read(address, data);
        if (data !== expected) fail($sformatf("%s reads %h, expected %h", name, data, expected));
    endtask

    task automatic expect_error(logic [12:0] address, bit write, logic [2:0] size, string reason);
        logic [31:0] data;
        bit error;
        bit aborted;

        ahb_transfer(address, write, size, random32(), data, error, aborted);
        if (aborted) fail($sformatf("%s: transfer cut by reset", reason));
        else if (!error) fail($sformatf("%s: access to %h size %0d write %b gave OKAY", reason, address, size, write));
    endtask

    task automatic check_errors(string when);
        reg_check(ADDR_ERRORS, model.errors, {"ERRORS ", when});
    endtask

    task automatic check_dead_time(string when);
        note($sformatf("DEAD_TIME expected %0d %s", model.dead_time, when));
        reg_check(ADDR_DEAD_TIME, 32'(model.dead_time), {"DEAD_TIME ", when});
    endtask

    task automatic check_frame_register(string when);
        note($sformatf("FRAME expected %h %s", model.frame_register(), when));
        reg_check(ADDR_FRAME, model.frame_register(), {"FRAME ", when});
    endtask

    // ========================================================================
    // Waiting
    // ========================================================================

    task automatic wait_det(int cycles);
        repeat (cycles) @(negedge clk_det);
    endtask

    task automatic wait_edge(longint edge_number);
        while (det_edge < edge_number) @(negedge clk_det);
    endtask

    task automatic wait_ahb(int cycles);
        repeat (cycles) @(negedge clk_ahb);
    endtask

    // Until every due frame is read and the flag has cleared
    task automatic wait_frames_done(int limit_cycles = 200000);
        int cycles = 0;

        // let a fall just driven reach the model
        wait_det(4);
        while (model.readout_queue.size() > 0 || model.flag || beat_index != 0) begin
            @(negedge clk_det);
            cycles++;
            if (cycles > limit_cycles) begin
                fail($sformatf("frames not read out: %0d due, flag %b, beat %0d", model.readout_queue.size(), model.flag, beat_index));
                return;
            end
        end
        wait_det(4);
        if (outstanding.size() > 0 && !loose_events) begin
            fail($sformatf("%0d counted events never written, first strip %0d pixel %0d", outstanding.size(), outstanding[0].strip, outstanding[0].pixel));
        end
        outstanding.delete();
    endtask

    task automatic wait_sweep_done();
        int cycles = 0;
        while (model.sweeping || model.flag) begin
            @(negedge clk_det);
            cycles++;
            if (cycles > 20000) begin
                fail("clear sweep never ended");
                return;
            end
        end
    endtask

    // ========================================================================
    // Configuration
    // ========================================================================

    task automatic write_config(int noise_floor, int t0, int t1, int t2, int t3);
        reg_write(ADDR_NOISE_FLOOR, 32'(noise_floor));
        reg_write(ADDR_THRESHOLD0,      32'(t0));
        reg_write(ADDR_THRESHOLD0 + 4,  32'(t1));
        reg_write(ADDR_THRESHOLD0 + 8,  32'(t2));
        reg_write(ADDR_THRESHOLD0 + 12, 32'(t3));
    endtask

    function automatic logic [31:0] random_trim();
        logic [31:0] word;
        word[7:0] = 8'(random_range(64, 255));
        for (int k = 0; k < BINS; k++) word[8 + 6 * k +: 6] = 6'(random_range(-12, 12));
        return word;
    endfunction

    function automatic logic [31:0] plain_trim(int gain);
        return {24'd0, 8'(gain)};
    endfunction

    typedef enum {TRIMS_RANDOM, TRIMS_UNITY} trim_kind_t;

    task automatic write_all_trims(trim_kind_t kind);
        for (int s = 0; s < STRIPS; s++) begin
            for (int p = 0; p < PIXELS; p++) begin
                reg_write(trim_address(s, p), kind == TRIMS_RANDOM ? random_trim() : plain_trim(128));
            end
        end
    endtask

    // Thresholds in ascending order over the energy range of the clusters
    task automatic random_config();
        int base = random_range(20, 120);
        write_config(random_range(4, 24), base, base + random_range(60, 200), base + random_range(260, 420), base + random_range(450, 700));
    endtask

    // ========================================================================
    // Shutter and frames
    // ========================================================================

    // Drive the pin so that the given edge is the first to sample it.
    task automatic shutter_at(longint edge_number, bit value);
        wait_edge(edge_number - 1);
        shutter = value;
    endtask

    // Next capture edge of the matrix at or after an edge
    function automatic longint capture_after(longint edge_number);
        longint capture = next_capture;
        while (capture < edge_number) capture += row_spacing;
        return capture;
    endfunction

    // Capture edge of the next occurrence of a row
    function automatic longint row_capture(int row);
        longint capture = next_capture;
        int index = matrix_row;
        while (index != row) begin
            capture += row_spacing;
            index = (index + 1) % ROWS;
        end
        return capture;
    endfunction

    // Run one frame of a number of scans with the pin edges at random
    // phases, then close it and read it out.
    task automatic random_frame(int scans, ready_mode_t mode);
        longint rise;
        ready_mode = mode;
        rise = det_edge + random_range(4, 40);
        shutter_at(rise, 1'b1);
        wait_det(scans * ROWS * row_spacing + random_below(row_spacing));
        shutter = 1'b0;
        wait_frames_done();
    endtask

    // ========================================================================
    // Start-up
    // ========================================================================

    // The resets fall after time zero so that they have an edge. Runs other
    // than the reset run pulse them twice: registers on gated clocks whose
    // reset comes from a synchronizer that powered up low see no reset edge
    // in a two-state simulation on the first pulse. Such a reset acts only at
    // the next clock edge, so SRAM writes registered up to that edge after
    // the power-up assertion are not judged.
    task automatic start_up(real reset_ns, bit twice = 1);
        #1;
        if (twice) begin
            rst_det_n = 1'b0;
            rst_ahb_n = 1'b0;
            reset_edge = det_edge + 1;
            #(reset_ns);
            rst_det_n = 1'b1;
            rst_ahb_n = 1'b1;
            #(ahb_period_ns * 3.0);
        end
        rst_det_n  = 1'b0;
        rst_ahb_n  = 1'b0;
        assert_det_reset();
        if (!twice) reset_edge = det_edge + 1;
        #(reset_ns);
        rst_ahb_n = 1'b1;
        #(det_period_ns * 0.37);
        release_det_reset();
        wait_det(FIRST_STROBE_CYCLES);
        matrix_start(det_edge + 2);
        wait_sweep_done();
        wait_ahb(2);
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    `include "csc_tb_tests.svh"

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        longint limit_ns;

        det_edge       = 0;
        det_release_count = 0;
        det_rise_time  = 0;
        ahb_release_count = 0;
        reset_strobes  = 0;
        master_phase   = 0;
        reset_edge     = -1;
        outputs_judged = 0;
        ahb_judged     = 0;
        previous_valid = 0;
        matrix_on      = 0;
        matrix_row     = 0;
        late_pending   = 4'b0000;
        next_capture   = 0;
        row_spacing    = 8;
        scan_source    = SCANS_ZERO;
        cluster_count_max = 10;
        noise_amplitude   = 6;
        ready_mode     = READY_HIGH;
        stall_left     = 0;
        beat_index     = 0;
        frames_read    = 0;
        frames_aborted = 0;
        held_valid     = 0;
        readout_cycles = 0;
        readout_cycles_seen = 0;
        check_frames   = 1;
        loose_events   = 0;
        max_latency    = 0;
        min_latency    = 1 << 30;
        unexpected_writes = 0;
        first_event_write = -1;
        last_event_write  = -1;
        event_writes   = 0;
        ahb_wait_cycles = 0;
        ahb_done_time  = 0;
        ahb_address_edge = -1;
        ahb_error_edge = -1;
        ahb_ready_edge = -1;

        rst_det_n  = 1'b1;
        rst_ahb_n  = 1'b1;
        row_pixels = '0;
        row_strobe = 4'b0000;
        shutter    = 1'b0;
        rdo_ready  = 1'b1;
        hsel       = 1'b0;
        haddr      = '0;
        htrans     = TRANS_IDLE;
        hwrite     = 1'b0;
        hsize      = 3'd2;
        hwdata     = '0;
        scan_en    = 1'b0;
        test_mode  = 1'b0;
        scan_in    = '0;

        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        trace = $test$plusargs("trace");
        if (!$value$plusargs("failure_limit=%d", failure_limit)) failure_limit = 300;
        if (!$value$plusargs("period_ns=%f", det_period_ns)) det_period_ns = 11.111;
        ahb_period_ns = det_period_ns * 2.0;
        stimulus      = new(seed);
        ahb_offset_ns = ahb_period_ns * real'(random_range(50, 950)) / 1000.0;
        model = new();

        note($sformatf("test %s seed %0d clk_det %0.3f ns clk_ahb %0.3f ns offset %0.3f ns",
                       test_name, seed, det_period_ns, ahb_period_ns, ahb_offset_ns));

        // Judge outputs once the first reset has acted. From a random start
        // a synchronizer can already sit low, so its outputs see no falling
        // edge and clear only at the first clock edge inside the reset.
        fork
            begin
                wait (rst_det_n === 1'b0);
                @(posedge clk_det);
                #0.01;
                outputs_judged = 1;
            end
            begin
                wait (rst_ahb_n === 1'b0);
                @(posedge clk_ahb);
                #0.01;
                ahb_judged = 1;
            end
        join_none

        start_test = 1;
    end

    // Each test runs in its own process, which keeps the generated code of
    // each one apart.

    task automatic end_test();
        if (unexpected_writes > 0 && !loose_events) fail($sformatf("%0d unexpected histogram writes", unexpected_writes));
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d failures", failures);
        $finish;
    endtask

    initial begin
        wait (start_test);
        case (test_name)
            "workload", "latency", "shutter", "frames", "pending", "readout", "resets", "ahb", "boundary", "binning", "resets_alone", "resets_minimum": ;
            default: begin
                fail($sformatf("unknown test %s", test_name));
                end_test();
            end
        endcase
    end

    initial begin
        wait (start_test);
        if (test_name == "workload") begin
            test_workload();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "latency") begin
            test_latency();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "shutter") begin
            test_shutter();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "frames") begin
            test_frames();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "pending") begin
            test_pending();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "readout") begin
            test_readout();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "resets") begin
            test_resets();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "ahb") begin
            test_ahb();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "boundary") begin
            test_boundary();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "binning") begin
            test_binning();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "resets_alone") begin
            test_resets_alone();
            end_test();
        end
    end

    initial begin
        wait (start_test);
        if (test_name == "resets_minimum") begin
            test_resets_minimum();
            end_test();
        end
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin
        real limit_us;
        if (!$value$plusargs("limit_us=%f", limit_us)) limit_us = 6000.0;
        #(limit_us * 1000.0);
        $display("BENCH FAIL watchdog after %0.0f us in test %s", limit_us, test_name);
        $finish;
    end

endmodule
