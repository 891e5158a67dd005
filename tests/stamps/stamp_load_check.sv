// ----------------------------------------------------------------------------
// stamp_load_check.sv  Head and next loads of changing stamp bits
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// A load of an incomplete entry is taken from the queue outside the
// protection of the complete pointer. It fails when the receive side changed
// the entry's stamp bits after the core edge before, because the bits then
// reach the register at different times in silicon. The watch in the queue
// beside the head is found by its instance name.
module stamp_load_check (
    input logic       clk,
    input logic       rst_n,
    input logic       advance,
    input logic       hold,
    input logic       head_load,
    input logic       head_present,
    input logic       head_complete,
    input logic [5:0] head_index,
    input logic       next_load,
    input logic       next_present,
    input logic       next_complete,
    input logic [5:0] next_index
);

    localparam int SHOWN = 5;

    realtime previous_edge = 0.0;
    int      head_checked  = 0;
    int      next_checked  = 0;
    int      changed       = 0;

    function automatic void judge(string name, logic [5:0] index);
        realtime moment;
        moment = u_queue.u_stamp_watch.changed_at[index];
        if (moment >= previous_edge) begin
            changed++;
            if (changed <= SHOWN)
                $error("%m: %s register loads the stamp of incomplete entry %0d, changed at %0t after the core edge at %0t",
                       name, index, moment, previous_edge);
        end
    endfunction

    // Values before the edge, as the registers take them
    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            if (head_load === 1'b1 && advance === 1'b0 && hold === 1'b0 &&
                head_present === 1'b1 && head_complete === 1'b0) begin
                head_checked++;
                judge("head", head_index);
            end
            if (next_load === 1'b1 && advance === 1'b0 && next_present === 1'b1 && next_complete === 1'b0) begin
                next_checked++;
                judge("next", next_index);
            end
        end
        previous_edge = $realtime;
    end

    final begin
        $display("STAMPS %m: %0d head and %0d next loads of incomplete entries, %0d with a changed stamp",
                 head_checked, next_checked, changed);
        if (head_checked + next_checked == 0)
            $error("%m: no load of an incomplete entry was checked");
        if (changed > 0)
            $error("%m: %0d loads took a changed stamp", changed);
    end

endmodule

bind capbuf_port_head stamp_load_check u_stamp_check (.*);
