// ============================================================================
// csc_bridge_copy.sv
// Register bridge and trim ports wired as in csc_top
// ============================================================================

module csc_bridge_copy (
    input  logic        clk_det,
    input  logic        clk_ahb,
    input  logic        rst_det_n,
    input  logic        rst_ahb_n,

    // AHB-Lite slave
    input  logic        hsel,
    input  logic [12:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    // detector-domain inputs of the register block
    input  logic [12:0] error_set,
    input  logic [31:0] dead_time,
    input  logic [7:0]  frame_status,

    // trim table port 0 pins, for the bench's checks
    output logic [1:0]       trim_port0_enable,
    output logic [1:0]       trim_port0_write,
    output logic [1:0][3:0]  trim_port0_byte_mask,
    output logic [1:0][8:0]  trim_port0_address,
    output logic [1:0][31:0] trim_port0_write_data
);

    // resets
    logic                   detector_sync_reset_n;
    logic                   detector_reset_n;
    logic                   detector_bridge_reset_n;
    logic                   ahb_reset_n;
    logic                   ahb_bridge_reset_n;
    logic                   detector_in_reset_ahb;

    // bridge
    logic                   bridge_request;
    logic [10:0]            bridge_address;
    logic                   bridge_write;
    logic [31:0]            bridge_write_data;
    logic                   bridge_acknowledge;
    logic [31:0]            bridge_read_data;
    logic                   bridge_error;

    // configuration
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]             noise_floor;
    logic [3:0][10:0]       thresholds;
    /* verilator lint_on UNUSEDSIGNAL */

    // trim tables
    logic                   trim_go;
    logic [9:0]             trim_address;
    logic                   trim_write;
    logic [31:0]            trim_write_data;
    logic [42:0]            west_trim_request;
    logic [1:0]             trim_done;
    logic [1:0][31:0]       trim_read_data;
    logic [1:0][31:0]       trim_port0_read_data;

    // The bench reads and writes the tables by hierarchical name.
    logic [31:0]            trim_memory0 [512];
    logic [31:0]            trim_memory1 [512];

    // ========================================================================
    // Resets
    // ========================================================================
    csc_top_resets u_resets (
        .clk_det                 (clk_det),
        .rst_det_n               (rst_det_n),
        .clk_ahb                 (clk_ahb),
        .rst_ahb_n               (rst_ahb_n),
        .test_mode               (1'b0),
        .detector_sync_reset_n   (detector_sync_reset_n),
        .detector_reset_n        (detector_reset_n),
        .detector_bridge_reset_n (detector_bridge_reset_n),
        .ahb_reset_n             (ahb_reset_n),
        .ahb_bridge_reset_n      (ahb_bridge_reset_n),
        .detector_in_reset_ahb   (detector_in_reset_ahb)
    );

    // ========================================================================
    // AHB-Lite slave and registers
    // ========================================================================

    // One slave on the bus, so its own hreadyout is hready.
    csc_top_ahb u_ahb (
        .clk_ahb            (clk_ahb),
        .ahb_reset_n        (ahb_reset_n),
        .bridge_reset_n     (ahb_bridge_reset_n),
        .detector_in_reset  (detector_in_reset_ahb),
        .scan_en            (1'b0),
        .hsel               (hsel),
        .haddr              (haddr),
        .htrans             (htrans),
        .hwrite             (hwrite),
        .hsize              (hsize),
        .hwdata             (hwdata),
        .hready             (hreadyout),
        .hrdata             (hrdata),
        .hreadyout          (hreadyout),
        .hresp              (hresp),
        .bridge_request     (bridge_request),
        .bridge_address     (bridge_address),
        .bridge_write       (bridge_write),
        .bridge_write_data  (bridge_write_data),
        .bridge_acknowledge (bridge_acknowledge),
        .bridge_read_data   (bridge_read_data),
        .bridge_error       (bridge_error)
    );

    // Acquisition is idle, so configuration is never refused or held.
    csc_top_registers u_registers (
        .clk_det              (clk_det),
        .detector_reset_n     (detector_reset_n),
        .bridge_reset_n       (detector_bridge_reset_n),
        .scan_en              (1'b0),
        .bridge_request       (bridge_request),
        .bridge_address       (bridge_address),
        .bridge_write         (bridge_write),
        .bridge_write_data    (bridge_write_data),
        .bridge_acknowledge   (bridge_acknowledge),
        .bridge_read_data     (bridge_read_data),
        .bridge_error         (bridge_error),
        .shutter_sent         (1'b0),
        .shutter_sent_delayed (1'b0),
        .drain_running        (1'b0),
        .frame_status         (frame_status),
        .dead_time            (dead_time),
        .west_mismatch        (error_set[3:0]),
        .east_mismatch        (error_set[7:4]),
        .queue_overflow       (error_set[11:8]),
        .frame_lost           (error_set[12]),
        .noise_floor          (noise_floor),
        .thresholds           (thresholds),
        .trim_go              (trim_go),
        .trim_address         (trim_address),
        .trim_write           (trim_write),
        .trim_write_data      (trim_write_data),
        .trim_done            (|trim_done),
        .trim_read_data       (trim_done[0] ? trim_read_data[0] : trim_read_data[1])
    );

    // ========================================================================
    // Trim ports
    // ========================================================================
    csc_top_station #(
        .WIDTH (43)
    ) u_west_trim_station (
        .clk_det   (clk_det),
        .rst_det_n (detector_reset_n),
        .bus_in    ({trim_go & ~trim_address[9], trim_write, trim_address[8:0], trim_write_data}),
        .bus_out   (west_trim_request)
    );

    // No events, so a bus access is served in the cycle after its request.
    csc_top_trim u_trim_port0 (
        .clk_det            (clk_det),
        .rst_det_n          (detector_reset_n),
        .scan_en            (1'b0),
        .request_go         (west_trim_request[42]),
        .request_write      (west_trim_request[41]),
        .request_address    (west_trim_request[40:32]),
        .request_write_data (west_trim_request[31:0]),
        .done               (trim_done[0]),
        .read_data          (trim_read_data[0]),
        .event_valid        (1'b0),
        .event_pixel        (8'd0),
        .port0_enable       (trim_port0_enable[0]),
        .port0_write        (trim_port0_write[0]),
        .port0_byte_mask    (trim_port0_byte_mask[0]),
        .port0_address      (trim_port0_address[0]),
        .port0_write_data   (trim_port0_write_data[0]),
        .port0_read_data    (trim_port0_read_data[0])
    );

    csc_top_trim u_trim_port1 (
        .clk_det            (clk_det),
        .rst_det_n          (detector_reset_n),
        .scan_en            (1'b0),
        .request_go         (trim_go & trim_address[9]),
        .request_write      (trim_write),
        .request_address    (trim_address[8:0]),
        .request_write_data (trim_write_data),
        .done               (trim_done[1]),
        .read_data          (trim_read_data[1]),
        .event_valid        (1'b0),
        .event_pixel        (8'd0),
        .port0_enable       (trim_port0_enable[1]),
        .port0_write        (trim_port0_write[1]),
        .port0_byte_mask    (trim_port0_byte_mask[1]),
        .port0_address      (trim_port0_address[1]),
        .port0_write_data   (trim_port0_write_data[1]),
        .port0_read_data    (trim_port0_read_data[1])
    );

    // ========================================================================
    // Trim table port 0
    // ========================================================================

    // Reads return the word on the edge after the address, as the macro
    // wrapper's callers expect.
    always @(posedge clk_det) begin
        if (trim_port0_enable[0]) begin
            if (trim_port0_write[0]) begin
                for (int b = 0; b < 4; b++) begin
                    if (trim_port0_byte_mask[0][b]) trim_memory0[trim_port0_address[0]][8 * b +: 8] <= trim_port0_write_data[0][8 * b +: 8];
                end
            end else begin
                trim_port0_read_data[0] <= trim_memory0[trim_port0_address[0]];
            end
        end
        if (trim_port0_enable[1]) begin
            if (trim_port0_write[1]) begin
                for (int b = 0; b < 4; b++) begin
                    if (trim_port0_byte_mask[1][b]) trim_memory1[trim_port0_address[1]][8 * b +: 8] <= trim_port0_write_data[1][8 * b +: 8];
                end
            end else begin
                trim_port0_read_data[1] <= trim_memory1[trim_port0_address[1]];
            end
        end
    end

endmodule
