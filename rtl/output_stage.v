// ----------------------------------------------------------------------------
// output_stage.v    East port register with a one-word skid
// ----------------------------------------------------------------------------

module output_stage #(
    parameter WIDTH = 64
) (
    input                  control_clk,
    input                  data_clk,
    input                  rst,

    input                  source_valid,
    input      [WIDTH-1:0] source_word,
    output                 source_take,

    output                 port_load,
    output     [WIDTH-1:0] load_word,
    output reg             skid_full,
    output                 port_busy,

    output reg             port_valid,
    output reg [WIDTH-1:0] port_data,
    input                  port_ready
);

    reg             port_full;
    reg [WIDTH-1:0] skid_word;

    assign port_busy = port_full;

    // The source gives a word whenever the skid is empty, from registers
    // alone. The port ready only chooses where that word goes: into the port
    // register when the port is free or leaving, otherwise into the skid.
    assign source_take = source_valid & ~skid_full;
    assign load_word   = skid_full ? skid_word : source_word;

    wire word_ready = skid_full | source_valid;
    assign port_load = word_ready & (~port_full | port_ready);

    wire skid_load = source_take & port_full & ~port_ready;

    // Port valid and its internal twin
    always @(posedge control_clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            port_full  <= 1'b0;
        end else if (port_load) begin
            port_valid <= 1'b1;
            port_full  <= 1'b1;
        end else if (port_ready) begin
            port_valid <= 1'b0;
            port_full  <= 1'b0;
        end
    end

    always @(posedge control_clk) begin
        if (rst) begin
            skid_full <= 1'b0;
        end else if (skid_load) begin
            skid_full <= 1'b1;
        end else if (port_ready) begin
            skid_full <= 1'b0;
        end
    end

    // The skid's data follows the source while the skid is empty, so the
    // port ready reaches only its flag.
    always @(posedge data_clk) begin
        if (~skid_full) begin
            skid_word <= source_word;
        end
    end

    always @(posedge data_clk) begin
        if (port_load) begin
            port_data <= load_word;
        end
    end

    // A full skid needs a full port register
    always @(posedge control_clk) begin
        if (!rst && skid_full) begin
            assert (port_full) else $error("output_stage: skid full behind an empty port register");
        end
    end

endmodule
