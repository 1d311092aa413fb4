module xcm_sram #(
    parameter int DEPTH = 512,
    parameter bit PORT0_READ = 1'b1,
    parameter int ADDRESS_WIDTH = $clog2(DEPTH)
) (
    input  logic                     clk,

    input  logic                     port0_write,
    input  logic                     port0_read,
    input  logic [3:0]               port0_mask,
    input  logic [ADDRESS_WIDTH-1:0] port0_address,
    input  logic [31:0]              port0_write_data,
    output logic [31:0]              port0_read_data,

    input  logic                     port1_read,
    input  logic [ADDRESS_WIDTH-1:0] port1_address,
    output logic [31:0]              port1_read_data
);

    logic        chip_select0_n;
    logic        write_enable0_n;
    logic [31:0] macro_dout0;
    logic [31:0] macro_dout1;
    logic        port0_read_pending;
    logic        port1_read_pending;

    assign chip_select0_n = ~(port0_write | port0_read);
    assign write_enable0_n = ~port0_write;

    if (DEPTH == 512) begin : g_512
        sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
            .clk0   (clk),
            .csb0   (chip_select0_n),
            .web0   (write_enable0_n),
            .wmask0 (port0_mask),
            .addr0  (port0_address),
            .din0   (port0_write_data),
            .dout0  (macro_dout0),
            .clk1   (clk),
            .csb1   (~port1_read),
            .addr1  (port1_address),
            .dout1  (macro_dout1)
        );
    end else begin : g_256
        sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
            .clk0   (clk),
            .csb0   (chip_select0_n),
            .web0   (write_enable0_n),
            .wmask0 (port0_mask),
            .addr0  (port0_address),
            .din0   (port0_write_data),
            .dout0  (macro_dout0),
            .clk1   (clk),
            .csb1   (~port1_read),
            .addr1  (port1_address),
            .dout1  (macro_dout1)
        );
    end

    // read data arrives after the falling edge, so it is captured at once
    always_ff @(posedge clk) begin
        port1_read_pending <= port1_read;
    end

    always_ff @(posedge clk) begin
        if (port1_read_pending) begin
            port1_read_data <= macro_dout1;
        end
    end

    if (PORT0_READ) begin : g_port0_capture
        always_ff @(posedge clk) begin
            port0_read_pending <= port0_read & ~port0_write;
        end

        always_ff @(posedge clk) begin
            if (port0_read_pending) begin
                port0_read_data <= macro_dout0;
            end
        end
    end else begin : g_port0_write_only
        assign port0_read_pending = 1'b0;
        assign port0_read_data = '0;
    end

endmodule
