// ============================================================================
// csc_tb_pkg.sv
// Shared state of the csc_top testbench
// ============================================================================

package csc_tb_pkg;

    // ------------------------------------------------------------------------
    // Reset timing
    // ------------------------------------------------------------------------

    // Each domain leaves reset on this rising edge of its clock after its pin
    // rises, and the next edge is the first to sample the inputs. Every
    // release-edge expectation of the bench derives from these two values.
    // The detector domain leaves one edge later when the rise is too close to
    // the first edge, so tests that time the release keep the rise clear of
    // the edges.
    localparam int DET_RELEASE_EDGE     = 3;
    localparam int AHB_RELEASE_EDGE     = 2;

    // Shortest reset pulse in clk_ahb cycles, and the earliest first strobe
    // after rst_det_n rises in clk_det cycles
    localparam int RESET_MIN_AHB_CYCLES = 4;
    localparam int FIRST_STROBE_CYCLES  = 8;

    // ------------------------------------------------------------------------
    // SRAM instances
    // ------------------------------------------------------------------------

    localparam int INSTANCE_HIST0   = 0;
    localparam int INSTANCE_TRIM0   = 4;
    localparam int INSTANCE_TRIM1   = 5;
    localparam int INSTANCE_UNKNOWN = -1;

    // Instance number from the macro's hierarchical name, which holds
    // u_hist0 to u_hist3 or u_trim0 and u_trim1 in RTL and netlists alike.
    function automatic int instance_of(string path);
        for (int i = 0; i + 6 < path.len(); i++) begin
            if (path.substr(i, i + 5) == "u_hist" && path[i + 6] >= "0" && path[i + 6] <= "3") begin
                return INSTANCE_HIST0 + (path[i + 6] - "0");
            end
            if (path.substr(i, i + 5) == "u_trim" && path[i + 6] >= "0" && path[i + 6] <= "1") begin
                return INSTANCE_TRIM0 + (path[i + 6] - "0");
            end
        end
        return INSTANCE_UNKNOWN;
    endfunction

    // ------------------------------------------------------------------------
    // Port 0 write record
    // ------------------------------------------------------------------------

    typedef struct {
        longint      edge_number;
        int          macro_index;
        int          address;
        logic [31:0] data;
        logic [3:0]  mask;
    } sram_write_t;

    // Rising edges of clk_det, counted by the bench
    longint      det_edge = 0;

    sram_write_t write_log [$];
    int          macros_seen = 0;

    // ------------------------------------------------------------------------
    // Requests to the SRAM models
    // ------------------------------------------------------------------------

    // Incremented by the bench at every assertion of rst_det_n
    int          det_reset_count = 0;

    typedef struct {
        int          macro_index;
        int          address;
        logic [31:0] data;
    } preload_t;

    preload_t    preload_queue [$];

    function automatic void request_preload(int macro_index, int address, logic [31:0] data);
        preload_t item;
        item.macro_index = macro_index;
        item.address  = address;
        item.data     = data;
        preload_queue.push_back(item);
    endfunction

    // ------------------------------------------------------------------------
    // Failure reporting
    // ------------------------------------------------------------------------

    int failures = 0;
    int failure_limit = 300;

    function automatic void fail(string message);
        failures++;
        $display("BENCH FAIL %0t ns edge %0d: %s", $time / 1000.0, det_edge, message);
        if (failures >= failure_limit) begin
            $display("BENCH FAIL too many failures");
            $finish;
        end
    endfunction

    function automatic void note(string message);
        $display("[%0t ns edge %0d] %s", $time / 1000.0, det_edge, message);
    endfunction

    // ------------------------------------------------------------------------
    // Matrix scans
    // ------------------------------------------------------------------------

    class csc_scan;
        int         pixels [16][64];
        logic [3:0] late [16];

        function new();
            foreach (pixels[r, c]) pixels[r][c] = 0;
            foreach (late[r]) late[r] = 4'b0000;
        endfunction

        function void add(int row, int column, int value);
            if (row < 0 || row >= 16 || column < 0 || column >= 64) return;
            pixels[row][column] += value;
            if (pixels[row][column] > 255) pixels[row][column] = 255;
        endfunction

        function logic [511:0] row_slice(int row);
            logic [511:0] slice;
            for (int g = 0; g < 64; g++) slice[8 * g +: 8] = 8'(pixels[row][g]);
            return slice;
        endfunction
    endclass

    // Random numbers of the bench's own, so that stimulus depends on the
    // seed alone and not on the simulator's seeding
    class csc_stimulus;
        int unsigned state;

        function new(int seed);
            state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd17);
            if (state == 0) state = 1;
        endfunction

        function int unsigned random32();
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            return state;
        endfunction

        function int random_below(int limit);
            return (limit <= 1) ? 0 : int'(random32() % limit);
        endfunction

        function int random_range(int low, int high);
            return low + random_below(high - low + 1);
        endfunction

        // Charge-sharing clusters over pedestal noise
        function csc_scan cluster_scan(int cluster_count_max, int noise_amplitude);
            csc_scan scan = new();
            int clusters;
            int row;
            int column;
            int amplitude;
            int share;

            foreach (scan.pixels[r, c]) scan.pixels[r][c] = random_below(noise_amplitude + 1);
            clusters = random_below(cluster_count_max + 1);
            for (int i = 0; i < clusters; i++) begin
                row       = random_below(16);
                column    = random_below(64);
                amplitude = random_range(40, 255);
                scan.add(row, column, amplitude);
                for (int dr = -1; dr <= 1; dr++) begin
                    for (int dc = -1; dc <= 1; dc++) begin
                        if (dr == 0 && dc == 0) continue;
                        share = (dr == 0 || dc == 0) ? random_below(amplitude * 6 / 10) : random_below(amplitude * 3 / 10);
                        if (random_below(3) == 0) share = 0;
                        scan.add(row + dr, column + dc, share);
                    end
                end
            end
            return scan;
        endfunction
    endclass

endpackage
