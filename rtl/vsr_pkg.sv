// Shared sizes and encodings

package vsr_pkg;

    // Correlators per partition, set from the trial synthesis
    localparam int NUM_CORR = 12;

    // Window
    localparam int WINDOW_WORDS = 4096;
    localparam int WORD_BITS = 17;
    localparam int CHIP_BITS = 18;

    // Inbound packet types
    localparam logic [1:0] IN_BURST = 2'd0;
    localparam logic [1:0] IN_CONFIG = 2'd1;
    localparam logic [1:0] IN_COMMAND = 2'd2;

    // Commands
    localparam logic [1:0] CMD_CANCEL = 2'd0;
    localparam logic [1:0] CMD_RELEASE = 2'd1;
    localparam logic [1:0] CMD_DROP = 2'd2;

    // Outbound packet types
    localparam logic [3:0] OUT_RESTART = 4'd1;
    localparam logic [3:0] OUT_ACCEPT = 4'd2;
    localparam logic [3:0] OUT_FINISH = 4'd3;
    localparam logic [3:0] OUT_RING = 4'd4;
    localparam logic [3:0] OUT_CANCEL_DONE = 4'd5;
    localparam logic [3:0] OUT_EXPIRED = 4'd6;
    localparam logic [3:0] OUT_READ_DATA = 4'd7;
    localparam logic [3:0] OUT_ERROR = 4'd8;

    // Partition job kinds
    localparam logic [2:0] JOB_BURST = 3'd0;
    localparam logic [2:0] JOB_CANCEL_A = 3'd1;
    localparam logic [2:0] JOB_CANCEL_B = 3'd2;
    localparam logic [2:0] JOB_DROP = 3'd3;
    localparam logic [2:0] JOB_RELEASE = 3'd4;
    localparam logic [2:0] JOB_GO = 3'd5;
    localparam logic [2:0] JOB_FLUSH = 3'd6;

    // Finish status
    localparam logic [1:0] FIN_COMPLETE = 2'd0;
    localparam logic [1:0] FIN_OVERWRITTEN = 2'd1;
    localparam logic [1:0] FIN_DROPPED = 2'd2;

    // Replica latency from a sampled GO to the first sampled replica word
    localparam int GO_TO_REPLICA = 16;

    // Window read latency from a sampled request to its sampled data
    localparam int READ_LATENCY = 5;

    // Registers
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_LAG16 = 8'h01;
    localparam logic [7:0] REG_LAG64 = 8'h02;
    localparam logic [7:0] REG_LAG256 = 8'h03;
    localparam logic [7:0] REG_CHIP_TIME = 8'h04;
    localparam logic [7:0] REG_TABLE_USED = 8'h05;
    localparam logic [7:0] REG_CONTROL = 8'h06;
    localparam logic [31:0] ID_VALUE = 32'h5653_5201;

endpackage
