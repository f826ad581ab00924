// constants and the search step record shared by the compute units

package bru_pkg;

  // reference-row address at the bank pins to first sums in the accumulators
  localparam int SEARCH_LATENCY = 6;

  // one step of the search schedule, as issued with its bank read
  typedef struct packed {
    logic       valid;
    logic       ref_new;
    logic       ref_shift;
    logic [4:0] align;
    logic       half;
    logic       half_b;
    logic       pass;
    logic [3:0] acc;
    logic       first;
    logic       last;
    logic [6:0] lanes;
    logic       slot;
    logic [1:0] cand;
    logic [2:0] dy;
    logic       int_last;
    logic       row_first;
    logic       cur_read;
    logic [7:0] cur_addr;
    logic [3:0] tag;
  } step_t;

endpackage
