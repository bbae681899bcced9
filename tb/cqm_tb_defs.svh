// Case file layout shared with model/gen_cases.py

// script words: {op[95:88], p1[87:64], p2[63:32], p3[31:0]}
localparam logic [7:0] OP_END = 8'h00;
localparam logic [7:0] OP_WRITE = 8'h01;
localparam logic [7:0] OP_READ = 8'h02;
localparam logic [7:0] OP_READ_REFILL = 8'h03;
localparam logic [7:0] OP_READ_CHOOSE = 8'h04;
localparam logic [7:0] OP_READ_SAME = 8'h05;
localparam logic [7:0] OP_REQ_START = 8'h06;
localparam logic [7:0] OP_REQ_FINISH = 8'h07;
localparam logic [7:0] OP_READ_EITHER = 8'h08;
localparam logic [7:0] OP_CHECK_ACK = 8'h09;
localparam logic [7:0] OP_SEND = 8'h10;
localparam logic [7:0] OP_WAIT_SENT = 8'h11;
localparam logic [7:0] OP_WAIT_BEAT = 8'h12;
localparam logic [7:0] OP_SETTLE = 8'h13;
localparam logic [7:0] OP_WAIT = 8'h14;
localparam logic [7:0] OP_WAIT_CTL = 8'h15;
localparam logic [7:0] OP_WAIT_STALL = 8'h16;
localparam logic [7:0] OP_POPS = 8'h20;
localparam logic [7:0] OP_WAIT_POPS = 8'h21;
localparam logic [7:0] OP_POP = 8'h22;
localparam logic [7:0] OP_DRAIN = 8'h23;
localparam logic [7:0] OP_REL_READY = 8'h24;
localparam logic [7:0] OP_REL_BURST = 8'h25;
localparam logic [7:0] OP_POP_RATE = 8'h26;
localparam logic [7:0] OP_TIMED_POPS = 8'h27;
localparam logic [7:0] OP_CORE_RESET = 8'h30;
localparam logic [7:0] OP_CORE_RELEASE = 8'h31;
localparam logic [7:0] OP_CTL_RESET = 8'h32;
localparam logic [7:0] OP_CTL_RELEASE = 8'h33;
localparam logic [7:0] OP_TEST_MODE = 8'h34;
localparam logic [7:0] OP_CORE_PULSE = 8'h35;
localparam logic [7:0] OP_EPOCH = 8'h40;
localparam logic [7:0] OP_RESULTS_MARK = 8'h41;
localparam logic [7:0] OP_FIGURE = 8'h42;
localparam logic [7:0] OP_CHECK_BKLG = 8'h43;
localparam logic [7:0] OP_CHECK_GAP = 8'h44;
localparam logic [7:0] OP_CHECK_STRETCHED = 8'h45;
localparam logic [7:0] OP_SAME_FATE = 8'h46;
localparam logic [7:0] OP_ALIGN = 8'h47;
localparam logic [7:0] OP_CHECK_COUNTED = 8'h48;
localparam logic [7:0] OP_POP_FIGURES = 8'h49;
localparam logic [7:0] OP_CHECK_RESETS = 8'h4A;
localparam logic [7:0] OP_NOTE = 8'h50;
localparam logic [7:0] OP_WATCHDOG = 8'hFE;

// frame records: ten 64-bit words
//   0: {keep_last[63:56], beats[55:48], tail[43], length[42:32], handle[31:0]}
//      tail: the last beat's lanes outside tkeep carry the frame's next bytes, not noise
//   1: {bubbles[63:56], gap[55:40], epoch[39:36], fate[35:32], mask_after[31:16], mask_before[15:0]}
//      mask_after applies once the script's epoch count has reached the frame's epoch (never for 0)
//   2 to 9: beat data
localparam int FRAME_WORDS = 10;

// fate bits: bit 0 queued, bit c + 1 released with cause c; several bits where timing decides
localparam logic [3:0] FATE_QUEUED = 4'b0001;

// pop records: {latency[31:24], flags[23:16], gap[15:8], flow[3:0]}
localparam int POP_READY = 0;    // pop_req_ready must be high when the request is presented
localparam int POP_LATENCY = 1;  // response exactly latency cycles after acceptance
localparam int POP_BOUND = 2;    // response at most latency cycles after acceptance
localparam int POP_COUNT = 3;    // a response with a frame is counted for a later check
localparam int POP_STALE = 4;    // the expected handle and length are an earlier frame's, left in the descriptor
localparam int POP_QUIET = 5;    // nothing else in flight but pops of the same flow: counts for the latency figure

// sizes
localparam int MAX_SCRIPT = 16384;
localparam int MAX_FRAMES = 16384;
localparam int MAX_POPS = 16384;
localparam int MAX_RESULTS = 8192;
