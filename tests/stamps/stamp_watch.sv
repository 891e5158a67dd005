// ----------------------------------------------------------------------------
// stamp_watch.sv  Last change of each queue entry's stamp bits
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module stamp_watch #(
    parameter int ENTRY_BITS = 78,
    parameter int DEPTH      = 40
) (
    input logic [ENTRY_BITS-1:0] entries [DEPTH]
);

    // Writes and resets alike, as the core side would see them
    realtime changed_at [DEPTH];

    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
        initial changed_at[slot] = -1.0;

        always @(entries[slot][31:0])
            changed_at[slot] = $realtime;
    end

endmodule

bind capbuf_port_queue stamp_watch #(
    .ENTRY_BITS (ENTRY_BITS)
) u_stamp_watch (
    .entries (entries)
);
