// Scheduler and link encodings

package vsr_control_pkg;

    // Entry stages
    localparam logic [1:0] STAGE_WAIT = 2'd0;
    localparam logic [1:0] STAGE_RUNNING = 2'd1;
    localparam logic [1:0] STAGE_FINISHED = 2'd2;
    localparam logic [1:0] STAGE_REPORTED = 2'd3;

    // Ingress entry updates
    localparam logic [1:0] ENTRY_ALLOC = 2'd0;
    localparam logic [1:0] ENTRY_DROP = 2'd1;
    localparam logic [1:0] ENTRY_CLOSE = 2'd2;

    // Report entry updates
    localparam logic [1:0] REPORT_ACCEPT_SENT = 2'd0;
    localparam logic [1:0] REPORT_FINISH_SENT = 2'd1;
    localparam logic [1:0] REPORT_FREE = 2'd2;
    localparam logic [1:0] REPORT_DONE = 2'd3;

    // Error counter positions, highest field of the ERROR packet first
    localparam int ERR_BAD_PACKET = 6;
    localparam int ERR_TABLE_FULL = 5;
    localparam int ERR_LATE_BURST = 4;
    localparam int ERR_STALE = 3;
    localparam int ERR_CANCEL_REJECT = 2;
    localparam int ERR_RELEASE_REJECT = 1;
    localparam int ERR_READ_OVERFLOW = 0;

    // Table word fields
    localparam int WORD_SEED = 46;
    localparam int WORD_FACTOR = 44;
    localparam int WORD_START = 26;
    localparam int WORD_PHASE = 22;
    localparam int WORD_AMPLITUDE = 14;
    localparam int WORD_LENGTH = 6;
    localparam int WORD_GENERATION = 2;
    localparam int WORD_PARTITION = 0;

    // Accepted cancel
    typedef struct packed {
        logic [7:0]  index;
        logic [3:0]  generation;
        logic [7:0]  first;
        logic [7:0]  count;
        logic [7:0]  entry;
        logic [9:0]  gain_i;
        logic [9:0]  gain_q;
        logic [1:0]  partition;
    } cancel_t;

    // Cycles a partition clock stays on after its last job or status
    localparam int CLOCK_TAIL = 64;

    // Cycles of partition status ignored after a FLUSH
    localparam int FLUSH_BLANK = 8;

endpackage
