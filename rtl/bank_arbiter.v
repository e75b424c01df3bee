// ----------------------------------------------------------------------------
// bank_arbiter.v    Rotating-priority grant of banks to lane reads
// ----------------------------------------------------------------------------

module bank_arbiter #(
    parameter LANES = 4
) (
    input      [2:0]           phase,
    input      [8*LANES-1:0]   read_banks,
    input      [7:0]           write_banks,
    output     [8*LANES-1:0]   grant
);

    // Bank b starts its priority order at lane (b + phase) mod LANES. A lane
    // is granted a bank when it has a read for it and no lane ahead of it in
    // that order has one. Banks taken by parent writes are granted to nobody.

    function ahead;
        input integer lane;
        input integer bank;
        input integer distance;
        input [2:0]   phase_now;
        integer       owner;
        begin
            owner = (bank + {29'd0, phase_now}) % LANES;
            ahead = ((lane - owner + LANES) % LANES) >= distance;
        end
    endfunction

    genvar l;
    genvar b;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            for (b = 0; b < 8; b = b + 1) begin : g_bank
                reg blocked;
                integer d;
                always @(*) begin
                    blocked = write_banks[b];
                    for (d = 1; d < LANES; d = d + 1) begin
                        blocked = blocked | read_banks[8*((l - d + LANES) % LANES) + b] & ahead(l, b, d, phase);
                    end
                end
                assign grant[8*l + b] = read_banks[8*l + b] & ~blocked;
            end
        end
    endgenerate

endmodule
