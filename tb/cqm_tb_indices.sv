// Descriptor words that a run reaches, seen at one queue macro wrapper's pins (analysis builds only)
module cqm_tb_indices #(
  parameter int WORDS = 1024
) (
  input logic                     clk,
  input logic                     test_mode,
  input logic                     en,
  input logic                     we,
  input logic [$clog2(WORDS)-1:0] addr,
  input logic [63:0]              wmask
);

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] HELD = 3'd1;
  localparam logic [2:0] POPPED = 3'd2;
  localparam logic [2:0] SPILLED = 3'd3;
  localparam logic [2:0] REFILLED = 3'd4;

  logic [2:0] state [WORDS];
  int first_writes [WORDS];
  int cache_reuses [WORDS];
  int list_reuses [WORDS];
  int used;
  int by_cache;
  int by_list;
  int upper_by_list;

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      state[w] = FREE;
      first_writes[w] = 0;
      cache_reuses[w] = 0;
      list_reuses[w] = 0;
    end
  end

  // A whole write puts a frame into a word, a read while it holds one is its pop, a next-only
  // write after that is a spill onto the free list, and a read after the spill is its refill. Reads
  // and link writes that forwarding lets fall out of this order are rare, so the counts are close,
  // not exact. The bench's core reset frees every word.
  always @(posedge clk) begin
    if (cqm_tb.core_rst_n !== 1'b1) begin
      for (int w = 0; w < WORDS; w++) begin
        state[w] <= FREE;
      end
    end else if (en === 1'b1 && test_mode === 1'b0 && !$isunknown(addr)) begin
      if (we === 1'b1 && wmask === '1) begin
        case (state[addr])
          POPPED: cache_reuses[addr]++;
          REFILLED: list_reuses[addr]++;
          FREE: first_writes[addr]++;
          default: ;
        endcase
        state[addr] <= HELD;
      end else if (we === 1'b1) begin
        if (state[addr] == POPPED) begin
          state[addr] <= SPILLED;
        end
      end else if (state[addr] == HELD) begin
        state[addr] <= POPPED;
      end else if (state[addr] == SPILLED) begin
        state[addr] <= REFILLED;
      end
    end
  end

  // words used, reused through the cache or the free list, and the bank's first and last word
  final begin
    used = 0;
    by_cache = 0;
    by_list = 0;
    upper_by_list = 0;
    for (int w = 0; w < WORDS; w++) begin
      used += (first_writes[w] != 0) ? 1 : 0;
      by_cache += (cache_reuses[w] != 0) ? 1 : 0;
      by_list += (list_reuses[w] != 0) ? 1 : 0;
      upper_by_list += (w >= WORDS / 2 && list_reuses[w] != 0) ? 1 : 0;
    end
    $display("INDICES %m: words %0d, used %0d, reused through the cache %0d, through the free list %0d (%0d of the upper half), first word %0d/%0d/%0d, last word %0d/%0d/%0d",
             WORDS, used, by_cache, by_list, upper_by_list,
             first_writes[0], cache_reuses[0], list_reuses[0],
             first_writes[WORDS - 1], cache_reuses[WORDS - 1], list_reuses[WORDS - 1]);
  end

endmodule

`ifdef CQM_INDEX_WRAPPER
bind `CQM_INDEX_WRAPPER cqm_tb_indices #(.WORDS(`CQM_DESCRIPTORS / 2)) u_indices (.*);
`endif
