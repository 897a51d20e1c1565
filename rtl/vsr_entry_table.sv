// Descriptor table entry state

module vsr_entry_table (
    input  logic                clk,
    input  logic                rst_n,
    input  logic                flush,

    // Ingress updates
    input  logic                ingress_valid,
    input  logic [1:0]          ingress_op,
    input  logic [7:0]          ingress_index,
    input  logic [1:0]          ingress_factor,
    input  logic                ingress_free,

    // Dispatch updates
    input  logic                dispatch_valid,
    input  logic [7:0]          dispatch_index,

    // Partition status
    input  logic [3:0]          fin_valid,
    input  logic [3:0][7:0]     fin_index,
    input  logic [3:0][1:0]     fin_status,

    // Report updates
    input  logic                report_valid,
    input  logic [1:0]          report_op,
    input  logic [7:0]          report_index,
    input  logic                report_free,

    // Search masks
    output logic [255:0]        free_mask,
    output logic [2:0][255:0]   wait_mask,
    output logic [255:0]        report_mask,

    // Read ports
    input  logic [7:0]          ingress_read_index,
    output logic                ingress_used,
    output logic [1:0]          ingress_stage,
    output logic                ingress_closing,
    input  logic [7:0]          report_read_index,
    output logic                report_accept,
    output logic [1:0]          report_aux,
    output logic                report_closing,
    input  logic [7:0]          done_read_index,
    output logic                done_closed,
    input  logic [7:0]          scan_read_index,
    output logic                scan_candidate,

    output logic [8:0]          used_count
);

    import vsr_control_pkg::*;

    // An entry waits for a correlator, is despread, has its FINISH pending,
    // and is then reported finished. The auxiliary bits hold the factor
    // while it waits and the finish status after.
    logic [255:0]      used;
    logic [255:0]      accept;
    logic [255:0]      closing;
    logic [255:0]      waiting;
    logic [255:0]      running;
    logic [255:0]      finish_pending;
    logic [255:0][1:0] aux;
    logic [255:0]      reported;
    logic [255:0]      expire_mask;

    logic [255:0]      ingress_hit;
    logic [255:0]      dispatch_hit;
    logic [255:0]      report_hit;
    logic [3:0][255:0] fin_hit;

    function automatic logic [255:0] decode(input logic enable, input logic [7:0] index);
        logic [15:0] high;
        logic [15:0] low;
        logic [255:0] lines;
        high = 16'd0;
        low = 16'd0;
        high[index[7:4]] = enable;
        low[index[3:0]] = 1'b1;
        for (int line = 0; line < 256; line++) begin
            lines[line] = high[line / 16] & low[line % 16];
        end
        return lines;
    endfunction

    // Apply report updates a cycle after the report is staged. Reports are
    // staged at most every other cycle, so the next one sees the update.
    logic       report_update_valid;
    logic [1:0] report_update_op;
    logic [7:0] report_update_index;
    logic       report_update_free;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_update_valid <= 1'b0;
            report_update_op <= REPORT_FREE;
            report_update_index <= 8'd0;
            report_update_free <= 1'b0;
        end else begin
            report_update_valid <= report_valid && !flush;
            report_update_op <= report_op;
            report_update_index <= report_index;
            report_update_free <= report_free;
        end
    end

    // Apply a dispatch a cycle after its job is granted
    logic       dispatch_update_valid;
    logic [7:0] dispatch_update_index;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_update_valid <= 1'b0;
            dispatch_update_index <= 8'd0;
        end else begin
            dispatch_update_valid <= dispatch_valid && !flush;
            dispatch_update_index <= dispatch_index;
        end
    end

    // Decode update indices
    assign ingress_hit = decode(ingress_valid, ingress_index);
    assign dispatch_hit = decode(dispatch_update_valid, dispatch_update_index);
    assign report_hit = decode(report_update_valid, report_update_index);

    for (genvar part = 0; part < 4; part++) begin : g_fin
        assign fin_hit[part] = decode(fin_valid[part], fin_index[part]);
    end

    // Form set and clear terms shared by every entry
    logic ingress_alloc;
    logic ingress_mark;
    logic ingress_drop;
    logic report_accept_sent;
    logic report_finish_sent;

    assign ingress_alloc = ingress_op == ENTRY_ALLOC;
    assign ingress_mark = ingress_op != ENTRY_ALLOC;
    assign ingress_drop = ingress_op == ENTRY_DROP;
    assign report_accept_sent = report_update_op == REPORT_ACCEPT_SENT;
    assign report_finish_sent = report_update_op == REPORT_FINISH_SENT;

    // Update every entry
    for (genvar entry = 0; entry < 256; entry++) begin : g_entry
        logic allocated;
        logic finished;
        logic dropped_waiting;
        logic [1:0] finish_code;

        assign allocated = ingress_hit[entry] && ingress_alloc;
        assign finished = running[entry] && (fin_hit[0][entry] || fin_hit[1][entry]
            || fin_hit[2][entry] || fin_hit[3][entry]);
        assign dropped_waiting = ingress_hit[entry] && ingress_drop && waiting[entry];
        assign finish_code = ({2{fin_hit[0][entry]}} & fin_status[0])
            | ({2{fin_hit[1][entry]}} & fin_status[1])
            | ({2{fin_hit[2][entry]}} & fin_status[2])
            | ({2{fin_hit[3][entry]}} & fin_status[3]);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                used[entry] <= 1'b0;
                accept[entry] <= 1'b0;
                closing[entry] <= 1'b0;
                waiting[entry] <= 1'b0;
                running[entry] <= 1'b0;
                finish_pending[entry] <= 1'b0;
                aux[entry] <= 2'd0;
            end else begin
                used[entry] <= !flush && (allocated || (used[entry]
                    && !(ingress_hit[entry] && ingress_free) && !(report_hit[entry] && report_update_free)));
                accept[entry] <= !flush && (allocated || (accept[entry]
                    && !(report_hit[entry] && report_accept_sent)));
                closing[entry] <= (ingress_hit[entry] && ingress_mark) || (closing[entry] && !allocated);
                waiting[entry] <= !flush && (allocated || (waiting[entry]
                    && !dispatch_hit[entry] && !(ingress_hit[entry] && ingress_drop)));
                running[entry] <= !flush && (dispatch_hit[entry] || (running[entry] && !finished));
                finish_pending[entry] <= !flush && (finished || dropped_waiting || (finish_pending[entry]
                    && !(report_hit[entry] && report_finish_sent)));
                if (allocated) begin
                    aux[entry] <= ingress_factor;
                end else if (finished) begin
                    aux[entry] <= finish_code;
                end else if (dropped_waiting) begin
                    aux[entry] <= vsr_pkg::FIN_DROPPED;
                end
            end
        end

        // Form search masks
        assign reported[entry] = used[entry] && !waiting[entry] && !running[entry] && !finish_pending[entry];
        assign free_mask[entry] = !used[entry];
        assign wait_mask[0][entry] = waiting[entry] && aux[entry] == 2'd0;
        assign wait_mask[1][entry] = waiting[entry] && aux[entry] == 2'd1;
        assign wait_mask[2][entry] = waiting[entry] && aux[entry] == 2'd2;
        assign report_mask[entry] = accept[entry] || finish_pending[entry];
        assign expire_mask[entry] = reported[entry] && !closing[entry];
    end

    // Read single entries
    always_comb begin
        ingress_stage = STAGE_REPORTED;
        if (waiting[ingress_read_index]) begin
            ingress_stage = STAGE_WAIT;
        end else if (running[ingress_read_index]) begin
            ingress_stage = STAGE_RUNNING;
        end else if (finish_pending[ingress_read_index]) begin
            ingress_stage = STAGE_FINISHED;
        end
    end

    assign ingress_used = used[ingress_read_index];
    assign ingress_closing = closing[ingress_read_index];
    assign report_accept = accept[report_read_index];
    assign report_aux = aux[report_read_index];
    assign report_closing = closing[report_read_index];
    assign done_closed = reported[done_read_index] && closing[done_read_index];
    assign scan_candidate = expire_mask[scan_read_index];

    // Count entries in use
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used_count <= 9'd0;
        end else if (flush) begin
            used_count <= 9'd0;
        end else begin
            used_count <= used_count
                + 9'(ingress_valid && ingress_op == ENTRY_ALLOC)
                - 9'(ingress_valid && ingress_free)
                - 9'(report_update_valid && report_update_free);
        end
    end

endmodule
