// ============================================================================
// csc_bridge_tb.sv
// Register bridge testbench with split reset sampling
// ============================================================================

module csc_bridge_tb;

    // ========================================================================
    // Settings
    // ========================================================================

    // Whole picoseconds, so the clocks keep their phase within a trial
    localparam real DET_HALF_NS    = 5.555;
    localparam real AHB_HALF_NS    = 11.110;
    localparam real DET_PERIOD_NS  = 2.0 * DET_HALF_NS;
    localparam real AHB_PERIOD_NS  = 2.0 * AHB_HALF_NS;

    // A pin change closer than this before an edge may be taken by the next
    // edge. Falls aimed at an edge come 20 to 200 ps before it, and the edges
    // of the two clocks stay at least 1 ns apart.
    localparam real SYNC_WINDOW_NS = 0.5;

    localparam int  RESET_MIN_AHB  = 4;

    // A register access takes 5 wait states and a trim access 7, one more
    // where the edges of the two clocks meet, and one sampled on the edge
    // that ends an earlier crossed access 2 more. The set-up writes are
    // checked against the plain figures, the trims with that one more. A reset can cut an access at the end of its wait,
    // the AHB domain sees it within 3 edges of the fall, and the ERROR's
    // first cycle adds one, so hreadyout is low for at most 8 + 4 cycles.
    localparam int  REGISTER_WAITS = 5;
    localparam int  TRIM_WAITS     = 8;
    localparam int  READY_LOW_MAX  = TRIM_WAITS + 4;

    localparam logic [12:0] ADDR_ID          = 13'h0000;
    localparam logic [12:0] ADDR_STATUS      = 13'h0004;
    localparam logic [12:0] ADDR_NOISE_FLOOR = 13'h0010;
    localparam logic [12:0] ADDR_THRESHOLD0  = 13'h0014;
    localparam logic [12:0] ADDR_ERRORS      = 13'h0030;
    localparam logic [12:0] ADDR_TRIM        = 13'h1000;
    localparam logic [31:0] ID_VALUE         = 32'h4353_4331;

    localparam logic [1:0] TRANS_IDLE   = 2'b00;
    localparam logic [1:0] TRANS_NONSEQ = 2'b10;

    // accesses under test
    localparam int ACCESS_READ       = 0;
    localparam int ACCESS_THRESHOLD  = 1;
    localparam int ACCESS_FLOOR      = 2;
    localparam int ACCESS_ERRORS     = 3;
    localparam int ACCESS_TRIM_WEST  = 4;
    localparam int ACCESS_TRIM_EAST  = 5;
    localparam int ACCESS_KINDS      = 6;

    localparam int RESET_DETECTOR    = 0;
    localparam int RESET_AHB         = 1;

    int seed;
    int repeats;
    int only_kind;
    int only_access;
    int only_position;
    int det_positions;
    int ahb_positions;
    bit trace;

    // ========================================================================
    // Random numbers
    // ========================================================================

    int unsigned random_state;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random32() % (high - low + 1));
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    logic    clk_det = 1'b0;
    logic    clk_ahb = 1'b0;
    longint  det_edge = 0;
    longint  ahb_edge = 0;
    realtime det_rise_time = 0;
    realtime ahb_rise_time = 0;

    // next phase of clk_ahb rising edges after a clk_det rising edge, in ps
    int      ahb_phase_request = -1;

    initial forever #(DET_HALF_NS) clk_det = ~clk_det;

    // The low phase is stretched between trials to set a new phase.
    initial begin
        longint now_ps;
        longint det_ps;
        longint target_ps;

        #(3.0);
        forever begin
            clk_ahb = 1'b1;
            #(AHB_HALF_NS);
            clk_ahb = 1'b0;
            #(AHB_HALF_NS);
            if (ahb_phase_request >= 0) begin
                now_ps = longint'($realtime * 1000.0 + 0.5);
                det_ps = longint'(det_rise_time * 1000.0 + 0.5);
                target_ps = det_ps + longint'(ahb_phase_request);
                while (target_ps < now_ps) target_ps += longint'(DET_PERIOD_NS * 1000.0 + 0.5);
                ahb_phase_request = -1;
                #(real'(target_ps - now_ps) / 1000.0);
            end
        end
    end

    always @(posedge clk_det) begin
        det_edge++;
        det_rise_time = $realtime;
    end

    // The AHB domain takes a transfer on an edge once it has left reset on
    // the second edge after rst_ahb_n rose.
    int  ahb_release_count = 0;
    bit  ahb_running_at_edge = 0;

    longint ahb_release_edge = -1;

    always @(posedge clk_ahb) begin
        ahb_edge++;
        ahb_rise_time = $realtime;
        ahb_running_at_edge = rst_ahb_n_a && ahb_release_count >= 2;
        if (!rst_ahb_n_a) begin
            ahb_release_count = 0;
        end else if (ahb_release_count < 2) begin
            ahb_release_count++;
            if (ahb_release_count == 2) ahb_release_edge = ahb_edge;
        end
        update_view();
    end

    function automatic realtime next_rise(bit ahb);
        realtime next = ahb ? ahb_rise_time + AHB_PERIOD_NS : det_rise_time + DET_PERIOD_NS;

        while (next <= $realtime) next += ahb ? AHB_PERIOD_NS : DET_PERIOD_NS;
        return next;
    endfunction

    // ========================================================================
    // Copies
    // ========================================================================

    logic        rst_det_n_a = 1'b1;
    logic        rst_det_n_b = 1'b1;
    logic        rst_ahb_n_a = 1'b1;
    logic        rst_ahb_n_b = 1'b1;
    logic        hsel = 1'b0;
    logic [12:0] haddr = '0;
    logic [1:0]  htrans = TRANS_IDLE;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = '0;
    logic [12:0] error_set = '0;
    logic [31:0] dead_time = '0;
    logic [7:0]  frame_status = '0;

    logic [31:0]       hrdata_a, hrdata_b;
    logic              hreadyout_a, hreadyout_b;
    logic              hresp_a, hresp_b;
    logic [1:0]        port0_enable_a, port0_enable_b;
    logic [1:0]        port0_write_a, port0_write_b;
    logic [1:0][3:0]   port0_mask_a, port0_mask_b;
    logic [1:0][8:0]   port0_address_a, port0_address_b;
    logic [1:0][31:0]  port0_data_a, port0_data_b;

    csc_bridge_copy a (
        .clk_det               (clk_det),
        .clk_ahb               (clk_ahb),
        .rst_det_n             (rst_det_n_a),
        .rst_ahb_n             (rst_ahb_n_a),
        .hsel                  (hsel),
        .haddr                 (haddr),
        .htrans                (htrans),
        .hwrite                (hwrite),
        .hsize                 (hsize),
        .hwdata                (hwdata),
        .hrdata                (hrdata_a),
        .hreadyout             (hreadyout_a),
        .hresp                 (hresp_a),
        .error_set             (error_set),
        .dead_time             (dead_time),
        .frame_status          (frame_status),
        .trim_port0_enable     (port0_enable_a),
        .trim_port0_write      (port0_write_a),
        .trim_port0_byte_mask  (port0_mask_a),
        .trim_port0_address    (port0_address_a),
        .trim_port0_write_data (port0_data_a)
    );

    csc_bridge_copy b (
        .clk_det               (clk_det),
        .clk_ahb               (clk_ahb),
        .rst_det_n             (rst_det_n_b),
        .rst_ahb_n             (rst_ahb_n_b),
        .hsel                  (hsel),
        .haddr                 (haddr),
        .htrans                (htrans),
        .hwrite                (hwrite),
        .hsize                 (hsize),
        .hwdata                (hwdata),
        .hrdata                (hrdata_b),
        .hreadyout             (hreadyout_b),
        .hresp                 (hresp_b),
        .error_set             (error_set),
        .dead_time             (dead_time),
        .frame_status          (frame_status),
        .trim_port0_enable     (port0_enable_b),
        .trim_port0_write      (port0_write_b),
        .trim_port0_byte_mask  (port0_mask_b),
        .trim_port0_address    (port0_address_b),
        .trim_port0_write_data (port0_data_b)
    );

    // ========================================================================
    // Results
    // ========================================================================

    string check_names [$];
    int    check_trials [string];
    int    check_failures [string];
    string check_first [string];
    bit    trial_failed [string];
    string trial_name;
    int    trial_access;
    int    failures_by_access [string];

    function automatic void declare_check(string name);
        check_names.push_back(name);
        check_trials[name]   = 0;
        check_failures[name] = 0;
        check_first[name]    = "";
    endfunction

    // One failure counts once per trial and check.
    function automatic void fail(string name, string message);
        if (!check_trials.exists(name)) begin
            $display("BRIDGE FAIL unknown check %s", name);
            declare_check(name);
        end
        if (trace || check_failures[name] < 3) $display("[%0t ns] %s: %s: %s", $time / 1000.0, trial_name, name, message);
        if (!trial_failed.exists(name)) begin
            trial_failed[name] = 1;
            check_failures[name]++;
            failures_by_access[{name, " in ", access_name(trial_access)}]++;
            if (check_first[name] == "") check_first[name] = $sformatf("%s: %s", trial_name, message);
        end
    endfunction

    function automatic void judged(string name);
        check_trials[name]++;
    endfunction

    // ========================================================================
    // Split and copy
    // ========================================================================

    // Both copies get the same stimulus. In each trial one reset pin of copy
    // a falls just before a chosen clock edge, while copy b still sees it
    // high on that edge. Right after the edge every register of copy a that
    // its own reset does not hold takes copy b's value in a random half of
    // its bits, as registers that sample a changing signal on one edge can.
    // Copy a then runs on alone and is judged. The clock gates' latches are
    // not split, because their state lasts only until the next low phase,
    // and the flops that they clock are split bit by bit, which covers a
    // gate that opens for some of them only.

    logic [63:0] split_bits [string];
    int          split_seen [string];

    function automatic void note_split(string name, logic [63:0] differs);
        split_bits[name] = differs;
        if (differs != 0) begin
            if (!split_seen.exists(name)) split_seen[name] = 0;
            split_seen[name]++;
        end
    endfunction

    task automatic split_copies();
        logic [63:0] mask;

        split_bits.delete();
`define BRIDGE_RESET(path, reset) \
        if (a.reset === 1'b1) begin \
            mask = {random32(), random32()}; \
            note_split(`"path`", 64'(a.path) ^ 64'(b.path)); \
            a.path = (a.path & ~mask) | (b.path & mask); \
        end
`define BRIDGE_FREE(path) \
        begin \
            mask = {random32(), random32()}; \
            note_split(`"path`", 64'(a.path) ^ 64'(b.path)); \
            a.path = (a.path & ~mask) | (b.path & mask); \
        end
`include "csc_bridge_registers.svh"
`undef BRIDGE_RESET
`undef BRIDGE_FREE
    endtask

    // Copy b follows copy a again from a quiet state.
    task automatic copy_a_to_b();
`define BRIDGE_RESET(path, reset) b.path = a.path;
`define BRIDGE_FREE(path) b.path = a.path;
`include "csc_bridge_registers.svh"
`undef BRIDGE_RESET
`undef BRIDGE_FREE
        for (int i = 0; i < 512; i++) begin
            b.trim_memory0[i] = a.trim_memory0[i];
            b.trim_memory1[i] = a.trim_memory1[i];
        end
        b.trim_port0_read_data = a.trim_port0_read_data;
    endtask

    function automatic bit split_differs(string name, int bit_index = -1);
        if (!split_bits.exists(name)) return 0;
        return (bit_index < 0) ? (split_bits[name] != 0) : split_bits[name][bit_index];
    endfunction

    // ========================================================================
    // Detector reset as the AHB domain sees it
    // ========================================================================

    // From the second clk_ahb edge after the fall of rst_det_n until the
    // fourth edge after its rise, one edge later in each case when the
    // change comes within the window before the first edge
    realtime det_pin_time = 0;
    int      det_pin_edges = 1000;
    bit      det_pin_close = 0;
    bit      view_early = 0;
    bit      view_late = 0;
    longint  view_on_early = -1;
    longint  view_on_late = -1;
    longint  view_off_late = -1;
    bit      view_early_at [256];
    bit      view_late_at [256];

    // Every change of copy a's reset pins goes through these two.
    function automatic void drive_det_pin(logic value);
        if (value === rst_det_n_a) return;
        rst_det_n_a   = value;
        det_pin_time  = $realtime;
        if (trace) $display("[%0t ns] copy a rst_det_n %b", $time / 1000.0, value);
        det_pin_edges = 0;
        if (rst_det_n_a === 1'b0) begin
            view_on_early = -1;
            view_on_late  = -1;
        end else begin
            view_off_late  = -1;
        end
    endfunction

    function automatic void update_view();
        if (det_pin_edges < 1000) det_pin_edges++;
        if (det_pin_edges == 1) det_pin_close = ($realtime - det_pin_time < SYNC_WINDOW_NS);
        if (trace && det_pin_edges < 6) $display("[%0t ns] view edge %0d pin %b edges %0d close %b early %b late %b", $time / 1000.0, ahb_edge, rst_det_n_a, det_pin_edges, det_pin_close, view_early, view_late);
        if (rst_det_n_a === 1'b0) begin
            if (det_pin_edges == 2) begin
                view_early    = 1'b1;
                view_on_early = ahb_edge;
            end
            if (det_pin_edges == (det_pin_close ? 3 : 2)) begin
                view_late    = 1'b1;
                view_on_late = ahb_edge;
            end
        end else begin
            if (det_pin_edges == 4) view_early = 1'b0;
            if (det_pin_edges == (det_pin_close ? 5 : 4)) begin
                view_late     = 1'b0;
                view_off_late = ahb_edge;
            end
        end
        view_early_at[ahb_edge % 256] = view_early;
        view_late_at[ahb_edge % 256]  = view_late;
    endfunction

    // The view in the cycle after an edge
    function automatic bit view_may_be(longint edge_number, bit value);
        return view_early_at[edge_number % 256] == value || view_late_at[edge_number % 256] == value;
    endfunction

    // ========================================================================
    // AHB reset as the detector domain sees it
    // ========================================================================

    realtime ahb_pin_time = 0;
    int      ahb_pin_edges = 1000;
    bit      ahb_pin_close = 0;
    bit      checking_requests = 0;

    function automatic void drive_ahb_pin(logic value);
        if (value === rst_ahb_n_a) return;
        rst_ahb_n_a   = value;
        ahb_pin_time  = $realtime;
        if (trace) $display("[%0t ns] copy a rst_ahb_n %b", $time / 1000.0, value);
        ahb_pin_edges = 0;
    endfunction

    // Requests are taken on an edge from the state before it, so the second
    // edge after the fall may still take one and the third may not, and none
    // is taken up to the fourth edge after the rise.
    always @(posedge clk_det) begin
        bit held;

        if (ahb_pin_edges < 1000) ahb_pin_edges++;
        if (ahb_pin_edges == 1) ahb_pin_close = ($realtime - ahb_pin_time < SYNC_WINDOW_NS);
        if (trace && a.u_registers.perform === 1'b1) begin
            $display("[%0t ns] clk_det edge %0d takes a request: address %h write %b data %h, rst_ahb_n %b, %0d edges after its last change",
                     $time / 1000.0, det_edge, a.u_registers.bridge_address, a.u_registers.bridge_write, a.u_registers.bridge_write_data, rst_ahb_n_a, ahb_pin_edges);
        end
        if (rst_ahb_n_a === 1'b0) held = ahb_pin_edges > (ahb_pin_close ? 3 : 2);
        else held = ahb_pin_edges <= (ahb_pin_close ? 5 : 4);
        if (checking_requests && held && a.u_registers.perform === 1'b1) begin
            fail("AHB reset: requests stop", $sformatf("request taken on clk_det edge %0d after rst_ahb_n %s", ahb_pin_edges, rst_ahb_n_a ? "rose" : "fell"));
        end
    end

    // ========================================================================
    // Trim table port 0
    // ========================================================================

    typedef struct {
        int          table_index;
        logic [8:0]  address;
        logic [31:0] data;
        logic [3:0]  mask;
    } port_write_t;

    port_write_t port_writes [$];
    bit          logging_ports = 0;

    always @(posedge clk_det) begin
        port_write_t item;

        if (logging_ports) begin
            for (int t = 0; t < 2; t++) begin
                if (port0_enable_a[t] === 1'b1 && port0_write_a[t] === 1'b1) begin
                    item.table_index = t;
                    item.address     = port0_address_a[t];
                    item.data        = port0_data_a[t];
                    item.mask        = port0_mask_a[t];
                    port_writes.push_back(item);
                end
            end
        end
    end

    // ========================================================================
    // AHB-Lite monitor
    // ========================================================================

    int  ready_low_cycles = 0;
    bit  judging_bus = 0;
    bit  previous_error_first = 0;
    int  reset_kind = RESET_DETECTOR;

    function automatic string kind_name();
        if (reset_kind == RESET_DETECTOR) return "detector reset";
        return "AHB reset";
    endfunction

    // Outputs registered on the edge before each falling edge
    always @(negedge clk_ahb) begin
        bit in_reset;
        bit first;
        bit second;

        in_reset = !rst_ahb_n_a || ahb_release_count < 2;
        first    = hresp_a === 1'b1 && hreadyout_a === 1'b0;
        second   = hresp_a === 1'b1 && hreadyout_a === 1'b1;
        if (judging_bus) begin
            if (in_reset) begin
                if (hreadyout_a !== 1'b1 || hresp_a !== 1'b0) fail("AHB reset: outputs idle in reset", $sformatf("hreadyout %b hresp %b after clk_ahb edge %0d", hreadyout_a, hresp_a, ahb_edge));
                ready_low_cycles = 0;
                first = 0;
                second = 0;
            end else begin
                if (hreadyout_a !== 1'b1) ready_low_cycles++;
                else ready_low_cycles = 0;
                if (ready_low_cycles == READY_LOW_MAX + 1) begin
                    fail({kind_name(), ": hreadyout bound"}, $sformatf("hreadyout low for more than %0d cycles after clk_ahb edge %0d", READY_LOW_MAX, ahb_edge));
                end
                if (second && !previous_error_first) fail({kind_name(), ": ERROR of two cycles"}, $sformatf("ERROR with hreadyout high and no first cycle after clk_ahb edge %0d", ahb_edge));
                if (previous_error_first && !second) fail({kind_name(), ": ERROR of two cycles"}, $sformatf("ERROR first cycle not followed by its second after clk_ahb edge %0d", ahb_edge));
            end
        end
        previous_error_first = first;
    end

    // ========================================================================
    // AHB-Lite master
    // ========================================================================

    typedef struct {
        int          id;
        logic [12:0] address;
        bit          write;
        logic [31:0] data;
    } request_t;

    typedef struct {
        bit          presented;
        bit          taken;
        bit          ended;
        bit          aborted;
        bit          error;
        logic [31:0] data;
        longint      address_edge;
        longint      error_edge;
        longint      ready_edge;
    } result_t;

    request_t    issue_queue [$];
    result_t     results [int];
    int          next_id = 0;
    bit          pipeline_next = 0;
    bit          cancel_on_error = 0;
    bit          hold_in_reset = 0;

    bit          address_valid = 0;
    request_t    address_request;
    bit          data_valid = 0;
    request_t    data_request;
    logic        previous_ready = 1'b1;
    logic        previous_resp = 1'b0;
    logic [31:0] previous_rdata = '0;

    function automatic int post(logic [12:0] address, bit write, logic [31:0] data);
        request_t request;
        result_t  result;

        request.id      = next_id;
        request.address = address;
        request.write   = write;
        request.data    = data;
        result.presented    = 0;
        result.taken        = 0;
        result.ended        = 0;
        result.aborted      = 0;
        result.error        = 0;
        result.data         = '0;
        result.address_edge = -1;
        result.error_edge   = -1;
        result.ready_edge   = -1;
        results[next_id] = result;
        issue_queue.push_back(request);
        next_id++;
        return request.id;
    endfunction

    function automatic bit finished(int id);
        return results[id].ended || results[id].aborted;
    endfunction

    function automatic void drive_idle();
        hsel   = 1'b0;
        htrans = TRANS_IDLE;
        haddr  = 13'(random32());
        hwrite = random32() % 2;
    endfunction

    function automatic void present(request_t request);
        address_request = request;
        address_valid   = 1;
        results[request.id].presented = 1;
        hsel   = 1'b1;
        haddr  = request.address;
        htrans = TRANS_NONSEQ;
        hwrite = request.write;
        hsize  = 3'd2;
    endfunction

    always @(negedge clk_ahb) begin
        master_step();
    end

    // A master in the same reset drops what it had queued.
    function automatic void master_step();
        bit accepting = rst_ahb_n_a && ahb_release_count >= 2;

        if (!rst_ahb_n_a) begin
            foreach (issue_queue[i]) results[issue_queue[i].id].aborted = 1;
            issue_queue.delete();
        end

        // what the last rising edge did
        if (!ahb_running_at_edge) begin
            if (data_valid) begin
                results[data_request.id].aborted = 1;
                data_valid = 0;
            end
        end else if (previous_ready === 1'b1) begin
            if (data_valid) begin
                if (trace) $display("[%0t ns] transfer %0d to %h write %b ends on clk_ahb edge %0d: hresp %b data %h", $time / 1000.0, data_request.id, data_request.address,
                                    data_request.write, ahb_edge, previous_resp, previous_rdata);
                results[data_request.id].ended      = 1;
                results[data_request.id].error      = (previous_resp === 1'b1);
                results[data_request.id].data       = previous_rdata;
                results[data_request.id].ready_edge = ahb_edge - 1;
                data_valid = 0;
            end
            if (address_valid) begin
                if (trace) $display("[%0t ns] transfer %0d to %h write %b sampled on clk_ahb edge %0d", $time / 1000.0, address_request.id, address_request.address, address_request.write, ahb_edge);
                results[address_request.id].taken        = 1;
                results[address_request.id].address_edge = ahb_edge;
                data_request  = address_request;
                data_valid    = 1;
                address_valid = 0;
                drive_idle();
            end
        end
        hwdata = (data_valid && data_request.write) ? data_request.data : random32();

        // what the next rising edge is offered
        if (address_valid && !accepting && !(hold_in_reset && !rst_ahb_n_a)) begin
            results[address_request.id].aborted = 1;
            address_valid = 0;
            drive_idle();
        end
        if (!address_valid && accepting && issue_queue.size() > 0 && (!data_valid || pipeline_next)) begin
            present(issue_queue.pop_front());
        end

        // first ERROR cycle
        if (data_valid && hresp_a === 1'b1 && hreadyout_a === 1'b0 && results[data_request.id].error_edge < 0) begin
            results[data_request.id].error_edge = ahb_edge;
            if (cancel_on_error && address_valid) begin
                issue_queue.push_front(address_request);
                results[address_request.id].presented = 0;
                address_valid = 0;
                drive_idle();
            end
        end

        previous_ready = hreadyout_a;
        previous_resp  = hresp_a;
        previous_rdata = hrdata_a;
    endfunction

    task automatic wait_finished(int id, output bit ok, input int limit_cycles = 200);
        int cycles = 0;

        while (!finished(id) && cycles < limit_cycles) begin
            @(negedge clk_ahb);
            #0.01;
            cycles++;
        end
        ok = finished(id);
        if (!ok) fail({kind_name(), ": transfers end"}, $sformatf("transfer %0d not ended after %0d cycles", id, limit_cycles));
    endtask

    task automatic wait_idle(int limit_cycles = 400);
        int cycles = 0;

        while ((issue_queue.size() > 0 || address_valid || data_valid) && cycles < limit_cycles) begin
            @(negedge clk_ahb);
            cycles++;
        end
        if (issue_queue.size() > 0 || address_valid || data_valid) fail({kind_name(), ": transfers end"}, "bus not idle");
    endtask

    // ========================================================================
    // Trial
    // ========================================================================

    typedef struct {
        logic [7:0]  noise_floor;
        logic [10:0] threshold [4];
        logic [12:0] errors;
        int          trim_table;
        logic [8:0]  trim_word;
        logic [31:0] trim_value;
    } state_t;

    function automatic logic [12:0] trim_address_of(int table_index, logic [8:0] word);
        return ADDR_TRIM + 13'(table_index * 'h800 + int'(word) * 4);
    endfunction

    function automatic logic [31:0] register_value(state_t state, logic [12:0] address);
        if (address == ADDR_NOISE_FLOOR) return 32'(state.noise_floor);
        if (address >= ADDR_THRESHOLD0 && address <= ADDR_THRESHOLD0 + 12) return 32'(state.threshold[(address - ADDR_THRESHOLD0) / 4]);
        if (address == ADDR_ERRORS) return 32'(state.errors);
        return 32'(state.trim_value);
    endfunction

    function automatic state_t read_state(int table_index, logic [8:0] word);
        state_t state;

        state.noise_floor = a.u_registers.noise_floor;
        for (int k = 0; k < 4; k++) state.threshold[k] = a.u_registers.thresholds[k];
        state.errors      = a.u_registers.errors;
        state.trim_table  = table_index;
        state.trim_word   = word;
        state.trim_value  = (table_index == 0) ? a.trim_memory0[word] : a.trim_memory1[word];
        return state;
    endfunction

    function automatic string access_name(int access);
        case (access)
            ACCESS_READ:      return "THRESHOLD2 read";
            ACCESS_THRESHOLD: return "THRESHOLD2 write";
            ACCESS_FLOOR:     return "NOISE_FLOOR write";
            ACCESS_ERRORS:    return "ERRORS clear";
            ACCESS_TRIM_WEST: return "u_trim0 trim write";
            default:          return "u_trim1 trim write";
        endcase
    endfunction

    // Pulse both resets of both copies, for start-up and to recover a bus
    // that a trial left hanging
    task automatic reset_both();
        @(negedge clk_det);
        drive_det_pin(1'b0);
        rst_det_n_b = 1'b0;
        drive_ahb_pin(1'b0);
        rst_ahb_n_b = 1'b0;
        #(AHB_PERIOD_NS * RESET_MIN_AHB + 3.0);
        drive_det_pin(1'b1);
        rst_det_n_b = 1'b1;
        drive_ahb_pin(1'b1);
        rst_ahb_n_b = 1'b1;
        issue_queue.delete();
        repeat (8) @(negedge clk_ahb);
    endtask

    task automatic setup_write(logic [12:0] address, logic [31:0] data);
        int id = post(address, 1, data);
        bit ok;

        wait_finished(id, ok);
        if (!results[id].ended || results[id].error) begin
            fail({kind_name(), ": transfers end"}, $sformatf("set-up write to %h not done", address));
        end else if (address >= ADDR_TRIM) begin
            if (results[id].ready_edge - results[id].address_edge > trim_waits) trim_waits = int'(results[id].ready_edge - results[id].address_edge);
        end else begin
            if (results[id].ready_edge - results[id].address_edge > register_waits) register_waits = int'(results[id].ready_edge - results[id].address_edge);
        end
    endtask

    // most wait states of the set-up writes, which follow one another
    int register_waits = 0;
    int trim_waits = 0;

    // One trial: the access is posted, then the pin of the chosen reset
    // falls just before the given rising edge of the chosen clock, counted
    // from the falling edge of clk_ahb on which the access is presented.
    task automatic trial(int kind, int access, bit on_ahb, int position);
        state_t      original;
        logic [12:0] address;
        logic [31:0] new_value;
        logic [31:0] old_value;
        logic [31:0] next_old;
        logic [31:0] next_new;
        int          table_index;
        logic [8:0]  word;
        int          id_access;
        int          id_next;
        int          id_id;
        realtime     edge_time;
        real         lead_ns;
        bit          is_trim;

        reset_kind = kind;
        trial_access = access;
        trial_name = $sformatf("%s, %s, fall before %s edge %0d", kind_name(), access_name(access), on_ahb ? "clk_ahb" : "clk_det", position);
        trial_failed.delete();
        is_trim = (access == ACCESS_TRIM_WEST || access == ACCESS_TRIM_EAST);

        // quiet bus and a new clock phase
        wait_idle();
        ahb_phase_request = random_range(1000, 10110);
        repeat (3) @(negedge clk_ahb);
        pipeline_next   = random32() % 2;
        cancel_on_error = random32() % 2;
        hold_in_reset   = random32() % 2;
        dead_time       = random32();
        frame_status    = 8'(random32());

        // known old values
        table_index = (access == ACCESS_TRIM_EAST) ? 1 : 0;
        word = 9'(random32());
        setup_write(ADDR_NOISE_FLOOR, random32());
        for (int k = 0; k < 4; k++) setup_write(ADDR_THRESHOLD0 + 13'(4 * k), random32());
        setup_write(trim_address_of(table_index, word), random32());
        @(negedge clk_det);
        error_set = 13'h1FFF;
        @(negedge clk_det);
        error_set = 13'h0000;
        repeat (4) @(negedge clk_ahb);

        // copy b made equal to copy a
        copy_a_to_b();
        original = read_state(table_index, word);

        // every bit of the accessed register changes
        case (access)
            ACCESS_READ, ACCESS_THRESHOLD: address = ADDR_THRESHOLD0 + 8;
            ACCESS_FLOOR:                  address = ADDR_NOISE_FLOOR;
            ACCESS_ERRORS:                 address = ADDR_ERRORS;
            default:                       address = trim_address_of(table_index, word);
        endcase
        old_value = register_value(original, address);
        case (access)
            ACCESS_THRESHOLD: new_value = ~old_value & 32'h7FF;
            ACCESS_FLOOR:     new_value = ~old_value & 32'hFF;
            ACCESS_ERRORS:    new_value = 32'h0;
            default:          new_value = ~old_value;
        endcase
        next_old = 32'(original.threshold[1]);
        next_new = ~next_old & 32'h7FF;

        // the access, another detector-domain write behind it and an ID read
        port_writes.delete();
        logging_ports = 1;
        checking_requests = (kind == RESET_AHB);
        id_access = post(address, access != ACCESS_READ, (access == ACCESS_ERRORS) ? 32'h1FFF : new_value);
        id_next   = post(ADDR_THRESHOLD0 + 4, 1, next_new);
        id_id     = post(ADDR_ID, 0, 0);

        // the fall, then the split on the edge
        do begin
            @(negedge clk_ahb);
            #0.01;
        end while (!results[id_access].presented);
        repeat (position - 1) begin
            if (on_ahb) @(posedge clk_ahb);
            else @(posedge clk_det);
        end
        edge_time = next_rise(on_ahb);
        lead_ns = real'(random_range(20, 200)) / 1000.0;
        if (edge_time - $realtime < lead_ns + 0.01) edge_time += on_ahb ? AHB_PERIOD_NS : DET_PERIOD_NS;
        #(edge_time - $realtime - lead_ns);
        if (kind == RESET_DETECTOR) drive_det_pin(1'b0);
        else drive_ahb_pin(1'b0);
        if (on_ahb) @(posedge clk_ahb);
        else @(posedge clk_det);
        #0.002;
        split_copies();
        rst_det_n_b = rst_det_n_a;
        rst_ahb_n_b = rst_ahb_n_a;

        // Port 0 enable and write enable are unclean when a register that
        // drives them, or the station register in front of the pending
        // register, sampled a changing input.
        if (kind == RESET_AHB) begin
            judged("AHB reset: trim port 0 enable clean");
            if (split_differs("u_trim_port0.pending") || split_differs("u_west_trim_station.bus_out", 42) ||
                (split_differs("u_west_trim_station.bus_out", 41) && (a.u_trim_port0.pending || a.u_west_trim_station.bus_out[42]))) begin
                fail("AHB reset: trim port 0 enable clean", "u_trim0 port 0 enable or write enable from a register that sampled a changing input");
            end
            if (split_differs("u_trim_port1.pending") ||
                (split_differs("u_registers.trim_write") && (a.u_trim_port1.pending || a.u_registers.trim_go))) begin
                fail("AHB reset: trim port 0 enable clean", "u_trim1 port 0 enable or write enable from a register that sampled a changing input");
            end
        end

        // the reset held for its minimum length or a little longer
        #(AHB_PERIOD_NS * real'(RESET_MIN_AHB) + real'(random_range(0, 30000)) / 1000.0);
        drive_det_pin(1'b1);
        rst_det_n_b = 1'b1;
        drive_ahb_pin(1'b1);
        rst_ahb_n_b = 1'b1;

        if (kind == RESET_DETECTOR) detector_outcome(id_access, id_next, id_id, access, old_value);
        else ahb_outcome(id_access, id_next, access, address, old_value, new_value, next_old, next_new, original, is_trim);
        logging_ports = 0;
    endtask

    // ------------------------------------------------------------------------
    // Detector reset alone
    // ------------------------------------------------------------------------

    // An access to a detector-domain register ends with ERROR on its address
    // edge while the AHB domain sees the reset, and with OKAY only on an edge
    // before the AHB domain sees it. One that waits when the AHB domain
    // starts to see the reset ends with ERROR on the next edge. STATUS[0]
    // and ID reads are judged too.
    function automatic void judge_view(int id, logic [12:0] address, bit cut);
        result_t result = results[id];
        string   name = "detector reset: waiting access and ERROR";

        if (!result.ended) return;
        if (address == ADDR_STATUS) begin
            if (result.error || !view_may_be(result.address_edge - 1, result.data[0])) begin
                fail("detector reset: STATUS[0]", $sformatf("STATUS reads %h error %b, sampled on clk_ahb edge %0d, the AHB domain seeing the reset from edge %0d to %0d",
                                                          result.data, result.error, result.address_edge, view_on_early, view_off_late));
            end
            return;
        end
        if (address == ADDR_ID) begin
            if (result.error || result.data !== ID_VALUE) fail(name, $sformatf("ID read: error %b data %h", result.error, result.data));
            return;
        end
        if (!view_may_be(result.address_edge - 1, 1'b0)) begin
            if (!result.error || result.error_edge != result.address_edge) begin
                fail(name, $sformatf("access to %h sampled on clk_ahb edge %0d while the AHB domain sees the reset: error %b on edge %0d", address, result.address_edge, result.error, result.error_edge));
            end
        end else if (!result.error) begin
            if (!view_may_be(result.ready_edge - 1, 1'b0)) begin
                fail(name, $sformatf("access to %h ended with OKAY on clk_ahb edge %0d, the AHB domain seeing the reset from edge %0d", address, result.ready_edge, view_on_early));
            end
        end else if (cut && (result.error_edge < view_on_early + 1 || result.error_edge > view_on_late + 1)) begin
            fail(name, $sformatf("waiting access to %h: ERROR on clk_ahb edge %0d, expected on edge %0d or %0d", address, result.error_edge, view_on_early + 1, view_on_late + 1));
        end else if (!cut && !view_may_be(result.error_edge - 1, 1'b1)) begin
            fail(name, $sformatf("access to %h ended with ERROR on clk_ahb edge %0d while the AHB domain does not see the reset", address, result.error_edge));
        end
    endfunction

    task automatic detector_outcome(int id_access, int id_next, int id_id, int access, logic [31:0] old_value);
        int          id;
        logic [12:0] address;
        bit          ok;
        bit          done_ok;

        wait_idle();
        if (trial_failed.size() > 0) return;

        // the access and the two behind it
        judged("detector reset: waiting access and ERROR");
        judged("detector reset: read data");
        judge_view(id_access, access_address(access), 1);
        if (access == ACCESS_READ && results[id_access].ended && !results[id_access].error && results[id_access].data !== old_value) begin
            fail("detector reset: read data", $sformatf("OKAY read of THRESHOLD2 returned %h, the value before the reset was %h", results[id_access].data, old_value));
        end
        judge_view(id_next, ADDR_THRESHOLD0 + 4, 1);
        judge_view(id_id, ADDR_ID, 0);

        // STATUS, ID and a detector read until the read is done
        judged("detector reset: STATUS[0]");
        judged("detector reset: next access after the reset");
        done_ok = 0;
        for (int tries = 0; tries < 30 && !done_ok; tries++) begin
            id = post(ADDR_STATUS, 0, 0);
            wait_finished(id, ok);
            if (!ok) return;
            judge_view(id, ADDR_STATUS, 0);
            id = post(ADDR_ID, 0, 0);
            wait_finished(id, ok);
            if (!ok) return;
            judge_view(id, ADDR_ID, 0);
            id = post(ADDR_THRESHOLD0 + 8, 0, 0);
            wait_finished(id, ok);
            if (!ok) return;
            judge_view(id, ADDR_THRESHOLD0 + 8, 0);
            if (results[id].ended && !results[id].error) begin
                done_ok = 1;
                if (results[id].data !== 32'h0) fail("detector reset: next access after the reset", $sformatf("THRESHOLD2 reads %h after the reset, expected 0", results[id].data));
            end
        end
        if (!done_ok) fail("detector reset: next access after the reset", "no detector-domain read done after the reset");

        judged("detector reset: reset values");
        for (int k = 0; k < 6; k++) begin
            address = (k == 0) ? ADDR_NOISE_FLOOR : (k == 5) ? ADDR_ERRORS : ADDR_THRESHOLD0 + 13'(4 * (k - 1));
            id = post(address, 0, 0);
            wait_finished(id, ok);
            if (!ok) return;
            if (!results[id].ended || results[id].error || results[id].data !== 32'h0) begin
                fail("detector reset: reset values", $sformatf("%h reads %h error %b after the reset", address, results[id].data, results[id].error));
            end
        end
    endtask

    function automatic logic [12:0] access_address(int access);
        case (access)
            ACCESS_FLOOR:  return ADDR_NOISE_FLOOR;
            ACCESS_ERRORS: return ADDR_ERRORS;
            ACCESS_READ, ACCESS_THRESHOLD: return ADDR_THRESHOLD0 + 8;
            default:       return ADDR_TRIM;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // AHB reset alone
    // ------------------------------------------------------------------------

    // The value a write leaves: new if it ended with OKAY, either if it was
    // crossing when the reset came, old if it was never taken or refused
    function automatic bit value_allowed(result_t result, logic [31:0] value, logic [31:0] old_value, logic [31:0] new_value);
        if (result.taken && result.ended && !result.error) return value === new_value;
        if (result.taken && result.aborted) return value === old_value || value === new_value;
        return value === old_value;
    endfunction

    task automatic ahb_outcome(int id_access, int id_next, int access, logic [12:0] address, logic [31:0] old_value, logic [31:0] new_value,
                               logic [31:0] next_old, logic [31:0] next_new, state_t original, bit is_trim);
        int          id;
        bit          ok;
        state_t      after;
        logic [31:0] value;
        logic [12:0] register_address;
        bit          is_access;
        bit          is_next;
        string       next_check;
        port_write_t item;

        // first transfer offered in the cycle after the release edge
        while (!(rst_ahb_n_a && ahb_release_count >= 2)) begin
            @(posedge clk_ahb);
            #0.01;
        end
        judged("AHB reset: next access after the reset");
        id = post(ADDR_THRESHOLD0 + 8, 0, 0);
        void'(post(ADDR_ID, 0, 0));
        wait_finished(id, ok);
        checking_requests = 0;
        if (!ok) return;
        if (!results[id].ended || results[id].error) begin
            fail("AHB reset: next access after the reset", $sformatf("read offered right after the release: ended %b error %b", results[id].ended, results[id].error));
        end else if (results[id].address_edge != ahb_release_edge + 1) begin
            fail("AHB reset: next access after the reset", $sformatf("read sampled on clk_ahb edge %0d, the release edge was %0d", results[id].address_edge, ahb_release_edge));
        end
        wait_idle();
        repeat (4) @(negedge clk_det);

        // registers: the crossing write whole or not at all, the others kept
        after = read_state(original.trim_table, original.trim_word);
        judged("AHB reset: crossing write whole or not at all");
        judged("AHB reset: other registers unchanged");
        for (int k = 0; k < 6; k++) begin
            register_address = (k == 0) ? ADDR_NOISE_FLOOR : (k == 5) ? ADDR_ERRORS : ADDR_THRESHOLD0 + 13'(4 * (k - 1));
            value = register_value(after, register_address);
            is_access = (access != ACCESS_READ && register_address == address);
            is_next = (register_address == ADDR_THRESHOLD0 + 4);
            if (is_access) begin
                if (!value_allowed(results[id_access], value, old_value, new_value)) begin
                    fail("AHB reset: crossing write whole or not at all", $sformatf("%h holds %h, old %h, new %h, write taken %b ended %b aborted %b",
                                                                                register_address, value, old_value, new_value, results[id_access].taken, results[id_access].ended, results[id_access].aborted));
                end
            end else if (is_next) begin
                if (results[id_next].taken && results[id_next].aborted) next_check = "AHB reset: crossing write whole or not at all";
                else next_check = "AHB reset: other registers unchanged";
                if (!value_allowed(results[id_next], value, next_old, next_new)) begin
                    fail(next_check, $sformatf("THRESHOLD1 holds %h, old %h, its own write of %h taken %b ended %b aborted %b",
                                   value, next_old, next_new, results[id_next].taken, results[id_next].ended, results[id_next].aborted));
                end
            end else if (value !== register_value(original, register_address)) begin
                fail("AHB reset: other registers unchanged", $sformatf("%h holds %h, expected %h", register_address, value, register_value(original, register_address)));
            end
        end

        // the trim word and the port 0 writes
        judged("AHB reset: trim port 0 writes whole or none");
        if (is_trim) begin
            if (!value_allowed(results[id_access], after.trim_value, old_value, new_value)) begin
                fail("AHB reset: crossing write whole or not at all", $sformatf("trim word holds %h, old %h, new %h", after.trim_value, old_value, new_value));
            end
            if (port_writes.size() > 1) fail("AHB reset: trim port 0 writes whole or none", $sformatf("%0d port 0 writes for one trim write", port_writes.size()));
        end
        foreach (port_writes[i]) begin
            item = port_writes[i];
            if (!is_trim || item.table_index != original.trim_table || item.address != original.trim_word || item.data !== new_value || item.mask != 4'hF) begin
                fail("AHB reset: trim port 0 writes whole or none", $sformatf("u_trim%0d port 0 write of word %0d data %h mask %h", item.table_index, item.address, item.data, item.mask));
            end
        end
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        int trials;
        int kinds [2] = '{RESET_DETECTOR, RESET_AHB};
        string verdict;
        bit any_failed;

        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("repeats=%d", repeats)) repeats = 24;
        if (!$value$plusargs("det_positions=%d", det_positions)) det_positions = 24;
        if (!$value$plusargs("ahb_positions=%d", ahb_positions)) ahb_positions = 12;
        trace = $test$plusargs("trace");
        if (!$value$plusargs("only_kind=%d", only_kind)) only_kind = -1;
        if (!$value$plusargs("only_access=%d", only_access)) only_access = -1;
        if (!$value$plusargs("only_position=%d", only_position)) only_position = 0;
        random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0) random_state = 1;

        declare_check("detector reset: hreadyout bound");
        declare_check("detector reset: ERROR of two cycles");
        declare_check("detector reset: waiting access and ERROR");
        declare_check("detector reset: read data");
        declare_check("detector reset: STATUS[0]");
        declare_check("detector reset: next access after the reset");
        declare_check("detector reset: reset values");
        declare_check("detector reset: transfers end");
        declare_check("AHB reset: hreadyout bound");
        declare_check("AHB reset: ERROR of two cycles");
        declare_check("AHB reset: outputs idle in reset");
        declare_check("AHB reset: requests stop");
        declare_check("AHB reset: crossing write whole or not at all");
        declare_check("AHB reset: other registers unchanged");
        declare_check("AHB reset: trim port 0 writes whole or none");
        declare_check("AHB reset: trim port 0 enable clean");
        declare_check("AHB reset: next access after the reset");
        declare_check("AHB reset: transfers end");

        $display("BRIDGE INFO seed %0d, %0d repeats of %0d clk_det and %0d clk_ahb positions", seed, repeats, det_positions, ahb_positions);
        reset_both();
        judging_bus = 1;

        trials = 0;
        for (int r = 0; r < repeats; r++) begin
            foreach (kinds[k]) begin
                for (int access = 0; access < ACCESS_KINDS; access++) begin
                    for (int p = 1; p <= det_positions + ahb_positions; p++) begin
                        if ((only_kind >= 0 && kinds[k] != only_kind) || (only_access >= 0 && access != only_access) || (only_position > 0 && p != only_position)) continue;
                        trial(kinds[k], access, p > det_positions, p > det_positions ? p - det_positions : p);
                        judged({kind_name(), ": hreadyout bound"});
                        judged({kind_name(), ": ERROR of two cycles"});
                        judged({kind_name(), ": transfers end"});
                        if (kinds[k] == RESET_AHB) begin
                            judged("AHB reset: outputs idle in reset");
                            judged("AHB reset: requests stop");
                        end
                        if (trial_failed.size() > 0) begin
                            judging_bus = 0;
                            reset_both();
                            judging_bus = 1;
                        end
                        trials++;
                    end
                end
            end
        end

        foreach (split_seen[name]) $display("BRIDGE INFO %-40s took a split value in %0d trials", name, split_seen[name]);
        foreach (failures_by_access[name]) $display("BRIDGE INFO %s: %0d trials failed", name, failures_by_access[name]);
        any_failed = 0;
        foreach (check_names[i]) begin
            string name;

            name = check_names[i];
            if (check_failures[name] > 0) begin
                any_failed = 1;
                $display("BRIDGE FAIL %s: %0d of %0d trials, first in %s", name, check_failures[name], check_trials[name], check_first[name]);
            end else if (check_trials[name] == 0) begin
                any_failed = 1;
                $display("BRIDGE FAIL %s: not run", name);
            end else begin
                $display("BRIDGE PASS %s: %0d trials", name, check_trials[name]);
            end
        end
        if (register_waits > REGISTER_WAITS || trim_waits > TRIM_WAITS || register_waits == 0 || trim_waits == 0) begin
            any_failed = 1;
            $display("BRIDGE FAIL wait states: registers %0d (at most %0d), trims %0d (at most %0d)", register_waits, REGISTER_WAITS, trim_waits, TRIM_WAITS);
        end else begin
            $display("BRIDGE PASS wait states: registers %0d (at most %0d), trims %0d (at most %0d)", register_waits, REGISTER_WAITS, trim_waits, TRIM_WAITS);
        end
        $display("BRIDGE INFO %0d trials, %0t ns simulated", trials, $time / 1000.0);
        if (any_failed) $display("BRIDGE FAIL");
        else $display("BRIDGE PASS");
        $finish;
    end

    // ========================================================================
    // Watchdog
    // ========================================================================

    initial begin
        #(200_000_000.0);
        $display("BRIDGE FAIL watchdog");
        $finish;
    end

endmodule
