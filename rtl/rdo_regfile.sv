// AHB-Lite register file on hclk. Every bus input lands in a flop first, and
// the transfer in its data phase is taken from those flops (or held while the
// data phase is stretched). Reads are answered in the first data-phase cycle
// from a multiplexer over flops. Writes are posted: hwdata lands in a flop at
// the end of the data phase and the register takes it one cycle later, and a
// read in that cycle sees the value being written. The wait for the next data
// phase is a flop decided from state before that transfer is known, and
// hreadyout applies it only to a NONSEQ or SEQ transfer, so IDLE and BUSY
// never wait. Only a write to the staged tables waits for a busy commit to
// end. In reset hreadyout is high except while a transfer is in its data
// phase, which waits for the release.
module rdo_regfile (
  input  logic hclk,
  input  logic rst,

  // AHB-Lite slave
  input  logic hsel,
  input  logic [11:0] haddr,
  input  logic [1:0] htrans,
  input  logic hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0] hsize,
  input  logic [2:0] hburst,
  input  logic [3:0] hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic hready,
  output logic [31:0] hrdata,
  output logic hreadyout,
  output logic hresp,
  output logic irq,

  // Staged tables, held still while a commit is busy
  output logic [15:0][7:0] staged_level_cost,
  output logic [15:0][7:0] staged_type_cost,

  // Crossings, fabric side
  output logic commit_request,
  output logic start_request,
  input  logic core_in_reset,
  input  logic commit_busy,
  input  logic bist_busy,
  input  logic tables_default,
  input  logic bist_waiting,
  input  logic bist_done,
  input  logic bist_failed,
  input  logic result_valid,
  input  logic [5:0] first_macro,
  input  logic [6:0] first_addr,
  input  logic [rdo_pkg::MACROS-1:0] fail_map,
  input  logic [15:0] bist_cycles,
  input  logic [3:0] errors,
  input  logic [31:0] candidates,
  input  logic [31:0] aborts
);

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_COMMIT = 10'h003;
  localparam logic [9:0] ADDR_BIST_CTRL = 10'h004;
  localparam logic [9:0] ADDR_BIST_RESULT = 10'h005;
  localparam logic [9:0] ADDR_FAILMAP0 = 10'h006;
  localparam logic [9:0] ADDR_FAILMAP1 = 10'h007;
  localparam logic [9:0] ADDR_CANDIDATES = 10'h008;
  localparam logic [9:0] ADDR_ABORTS = 10'h009;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h00A;
  localparam logic [9:0] ADDR_BIST_CYCLES = 10'h030;
  localparam logic [5:0] PAGE_LEVEL_COST = 6'h01;
  localparam logic [5:0] PAGE_TYPE_COST = 6'h02;
  localparam logic [31:0] ID_VALUE = 32'h5244_4F01;
  localparam logic [7:0] REVISION = ID_VALUE[7:0];

  logic sel_q;
  logic trans_q;
  logic write_q;
  logic [9:0] addr_q;
  logic ready_q;
  logic [31:0] wdata_q;

  logic held_valid;
  logic held_write;
  logic [9:0] held_addr;
  logic cur_valid;
  logic cur_write;
  logic [9:0] cur_addr;

  logic ready;
  logic complete;
  logic w_valid;
  logic [9:0] w_addr;
  logic w_commit;
  logic w_start;
  logic w_core_in_reset;
  logic w_overtaken;
  logic clear_pending;
  logic clear;
  logic staged_blocked;
  logic cur_staged_write;
  logic commit_busy_view;
  logic bist_busy_view;

  logic [1:0] ctrl;
  logic [1:0] ctrl_next;
  logic [1:0] irq_status;
  logic [1:0] irq_status_next;
  logic [1:0] irq_event;
  logic done_seen;
  logic busy_seen;
  logic [15:0][7:0] level_next;
  logic [15:0][7:0] type_next;
  logic [31:0] read_data;

  // Address phase flops. They have no reset: the bus is idle with hready
  // high for at least one cycle while hresetn is low, and a transfer whose
  // address phase falls in the reset release must survive it.
  always_ff @(posedge hclk) begin
    sel_q <= hsel;
    trans_q <= htrans[1];
    write_q <= hwrite;
    addr_q <= haddr[11:2];
    ready_q <= hready;
    wdata_q <= hwdata;
  end

  // Transfer in its data phase
  assign cur_valid = ready_q ? sel_q & trans_q : held_valid;
  assign cur_write = ready_q ? write_q : held_write;
  assign cur_addr = ready_q ? addr_q : held_addr;

  always_ff @(posedge hclk) begin
    held_valid <= cur_valid;
    held_write <= cur_write;
    held_addr <= cur_addr;
  end

  assign complete = cur_valid & hreadyout;

  // Posted write
  always_ff @(posedge hclk) begin
    if (rst) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= complete & cur_write;
    end
  end

  always_ff @(posedge hclk) begin
    w_addr <= cur_addr;
    w_core_in_reset <= core_in_reset;
  end

  // A COMMIT or BIST_CTRL write taken while STATUS[0] reads 1 waits in the
  // crossing until the core leaves reset. One taken while it reads 0 goes to
  // the core, so a core reset that overtakes it on its way drops it, as it
  // drops every request already in the crossing.
  assign w_commit = w_valid && w_addr == ADDR_COMMIT && wdata_q[0];
  assign w_start = w_valid && w_addr == ADDR_BIST_CTRL && wdata_q[0];
  assign w_overtaken = core_in_reset & ~w_core_in_reset;
  assign commit_request = w_commit & ~w_overtaken;
  assign start_request = w_start & ~w_overtaken;
  assign commit_busy_view = commit_busy | commit_request;
  assign bist_busy_view = bist_busy | start_request;

  // Wait states. A write to the staged tables waits while a commit is busy
  // or while the clear that a fabric reset left pending has not been done.
  // Any other NONSEQ or SEQ transfer held by the state-based wait completes
  // one cycle later. An IDLE or BUSY data phase has cur_valid low and is
  // never held. ready needs no reset, because in reset hreadyout does not use
  // it and it is decided afresh in every cycle.
  assign staged_blocked = commit_busy_view | clear_pending;
  assign cur_staged_write = cur_valid && cur_write && (cur_addr[9:4] == PAGE_LEVEL_COST || cur_addr[9:4] == PAGE_TYPE_COST);

  always_ff @(posedge hclk) begin
    if (cur_valid && !hreadyout) begin
      ready <= !(cur_staged_write && staged_blocked);
    end else begin
      ready <= !(staged_blocked || (complete && cur_write && cur_addr == ADDR_COMMIT));
    end
  end

  assign hreadyout = rst ? !cur_valid : ready | !cur_valid;
  assign hresp = 1'b0;

  // Staged tables. A fabric reset clears them only once no commit is copying
  // them, so a reset during a commit defers the clear.
  assign clear = (rst | clear_pending) & ~commit_busy;

  always_ff @(posedge hclk) begin
    if (rst) begin
      clear_pending <= commit_busy;
    end else if (!commit_busy) begin
      clear_pending <= 1'b0;
    end
  end

  always_comb begin
    level_next = staged_level_cost;
    type_next = staged_type_cost;
    if (clear) begin
      level_next = rdo_pkg::DEFAULT_LEVEL_COST;
      type_next = rdo_pkg::DEFAULT_TYPE_COST;
    end else if (w_valid && w_addr[9:4] == PAGE_LEVEL_COST) begin
      level_next[w_addr[3:0]] = wdata_q[7:0];
    end else if (w_valid && w_addr[9:4] == PAGE_TYPE_COST) begin
      type_next[w_addr[3:0]] = wdata_q[7:0];
    end
  end

  always_ff @(posedge hclk) begin
    staged_level_cost <= level_next;
    staged_type_cost <= type_next;
  end

  // Control and interrupts
  assign ctrl_next = w_valid && w_addr == ADDR_CTRL ? wdata_q[1:0] : ctrl;

  always_ff @(posedge hclk) begin
    done_seen <= bist_done;
    busy_seen <= commit_busy;
  end

  assign irq_event[0] = bist_done & ~done_seen & ~core_in_reset;
  assign irq_event[1] = busy_seen & ~commit_busy & ~core_in_reset;

  always_comb begin
    irq_status_next = irq_status;
    if (w_valid && w_addr == ADDR_IRQ_STATUS) begin
      irq_status_next = irq_status & ~wdata_q[1:0];
    end
    irq_status_next = irq_status_next | irq_event;
  end

  always_ff @(posedge hclk) begin
    if (rst) begin
      ctrl <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      ctrl <= ctrl_next;
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & ctrl_next);
    end
  end

  // Metal revision. Each bit has a TIEHI and a TIELO cell side by side and only one of them is
  // wired, so a metal change can flip the bit. Both cells are instantiated here, and synthesis and
  // the layout keep them, so that the structure survives constant propagation.
  logic [7:0] revision_high;
  logic [7:0] revision_low;
  logic [7:0] revision;

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_revision
    TIEHIx1_ASAP7_75t_R u_high (.H(revision_high[bit_index]));
    TIELOx1_ASAP7_75t_R u_low (.L(revision_low[bit_index]));
    assign revision[bit_index] = REVISION[bit_index] ? revision_high[bit_index] : revision_low[bit_index];
  end

  // Read data
  always_comb begin
    read_data = '0;
    case (cur_addr)
      ADDR_ID: read_data = {ID_VALUE[31:8], revision};
      ADDR_CTRL: read_data[1:0] = ctrl_next;
      ADDR_STATUS: begin
        read_data[0] = core_in_reset;
        read_data[1] = tables_default;
        read_data[2] = commit_busy_view;
        read_data[3] = bist_busy_view;
        read_data[4] = bist_waiting;
        read_data[5] = bist_done;
        read_data[6] = bist_failed;
        read_data[10:7] = errors;
      end
      ADDR_COMMIT: read_data[0] = commit_busy_view;
      ADDR_BIST_RESULT: begin
        read_data[5:0] = first_macro;
        read_data[22:16] = first_addr;
        read_data[31] = result_valid;
      end
      ADDR_FAILMAP0: read_data = fail_map[31:0];
      ADDR_FAILMAP1: read_data[3:0] = fail_map[35:32];
      ADDR_CANDIDATES: read_data = candidates;
      ADDR_ABORTS: read_data = aborts;
      ADDR_IRQ_STATUS: read_data[1:0] = irq_status_next;
      ADDR_BIST_CYCLES: read_data[15:0] = bist_cycles;
      default: begin
        if (cur_addr[9:4] == PAGE_LEVEL_COST) begin
          read_data[7:0] = level_next[cur_addr[3:0]];
        end else if (cur_addr[9:4] == PAGE_TYPE_COST) begin
          read_data[7:0] = type_next[cur_addr[3:0]];
        end
      end
    endcase
  end

  assign hrdata = cur_valid && !cur_write ? read_data : '0;

endmodule
