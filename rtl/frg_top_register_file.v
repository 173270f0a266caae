// Register file in the clk domain, reached from the APB bridge by a request and acknowledge
// handshake. It is cleared by the core reset. A presetn seen through its synchronizer abandons
// a half-done handshake, and after either reset the side waits for the request to be low
// before it takes a new one.
module frg_top_register_file (
    input  wire        clk,
    input  wire        reset_n,
    input  wire        apb_reset_n,
    input  wire        request,
    input  wire [11:0] request_address,
    input  wire        request_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0] request_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         acknowledge,
    output reg  [31:0] read_data,
    input  wire        up,
    input  wire [3:0]  link_empty,
    input  wire [23:0] link_credit,
    input  wire [7:0]  stat_drop,
    output reg  [3:0]  link_enable
);

    localparam [31:0] ID_VALUE = 32'h4652_4701;

    wire request_sync;
    wire apb_up;

    frg_sync u_request_sync (
        .clk      (clk),
        .data_in  (request),
        .data_out (request_sync)
    );

    frg_sync u_apb_up_sync (
        .clk      (clk),
        .data_in  (apb_reset_n),
        .data_out (apb_up)
    );

    // Handshake
    reg  armed;
    wire access = armed & request_sync & !acknowledge;

    always @(posedge clk) begin
        if (!reset_n | !apb_up) begin
            armed <= 1'b0;
            acknowledge <= 1'b0;
        end else if (!armed) begin
            armed <= !request_sync;
        end else if (access) begin
            acknowledge <= 1'b1;
        end else if (acknowledge & !request_sync) begin
            acknowledge <= 1'b0;
        end
    end

    // Writable register
    always @(posedge clk) begin
        if (!reset_n) begin
            link_enable <= 4'hF;
        end else if (access & request_write & (request_address == 12'h004)) begin
            link_enable <= request_data[3:0];
        end
    end

    // Drop counters, the pulses registered at this end of the band
    reg [7:0]  drop_pulse;
    reg [15:0] drop_count [0:7];
    integer slice;

    always @(posedge clk) begin
        drop_pulse <= stat_drop;
    end

    always @(posedge clk) begin
        for (slice = 0; slice < 8; slice = slice + 1) begin
            if (!reset_n) begin
                drop_count[slice] <= 16'd0;
            end else if (drop_pulse[slice] & (drop_count[slice] != 16'hFFFF)) begin
                drop_count[slice] <= drop_count[slice] + 16'd1;
            end
        end
    end

    // Read mux
    reg [31:0] read_value;

    always @(*) begin
        case (request_address)
            12'h000: read_value = ID_VALUE;
            12'h004: read_value = {28'd0, link_enable};
            12'h008: read_value = {27'd0, up, link_empty};
            12'h010: read_value = {16'd0, drop_count[0]};
            12'h014: read_value = {16'd0, drop_count[1]};
            12'h018: read_value = {16'd0, drop_count[2]};
            12'h01C: read_value = {16'd0, drop_count[3]};
            12'h020: read_value = {16'd0, drop_count[4]};
            12'h024: read_value = {16'd0, drop_count[5]};
            12'h028: read_value = {16'd0, drop_count[6]};
            12'h02C: read_value = {16'd0, drop_count[7]};
            12'h030: read_value = {26'd0, link_credit[5:0]};
            12'h034: read_value = {26'd0, link_credit[11:6]};
            12'h038: read_value = {26'd0, link_credit[17:12]};
            12'h03C: read_value = {26'd0, link_credit[23:18]};
            default: read_value = 32'd0;
        endcase
    end

    // No reset, so a core reset can't change it while the bridge samples it
    always @(posedge clk) begin
        if (access) begin
            read_data <= read_value;
        end
    end

endmodule
