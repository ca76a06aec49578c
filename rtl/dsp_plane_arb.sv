// Plane command arbiter. Four sources offer commands from registered queue heads:
// write-backs, then fills, then merge reads and split writes, which take turns when
// both wait. The winner goes into a two-entry output stage whose main entry drives
// pl_cmd, so pl_cmd_ready only steers registers and a command can leave every cycle.
// A tile's last command, and a write-back that an entry waits for, are reported for
// that entry one cycle after they are accepted.
module dsp_plane_arb
  import dsplane_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                test_enable,

  input  logic                wb_valid,
  output logic                wb_ready,
  input  logic [ADDR_W-1:0]   wb_addr,
  input  logic [RECORD_W-1:0] wb_record,
  input  logic                wb_owned,
  input  logic [ENTRY_W-1:0]  wb_entry,

  input  logic                fill_valid,
  output logic                fill_ready,
  input  logic [ADDR_W-1:0]   fill_addr,

  input  logic                read_valid,
  output logic                read_ready,
  input  logic [2:0]          read_op,
  input  logic [ADDR_W-1:0]   read_addr,
  input  logic [ENTRY_W-1:0]  read_entry,
  input  logic                read_last,

  input  logic                write_valid,
  output logic                write_ready,
  input  logic [2:0]          write_op,
  input  logic [ADDR_W-1:0]   write_addr,
  input  logic [ENTRY_W-1:0]  write_entry,
  input  logic                write_last,

  output logic                pl_cmd_valid,
  input  logic                pl_cmd_ready,
  output logic [2:0]          pl_cmd_op,
  output logic [ADDR_W-1:0]   pl_cmd_addr,
  output logic [RECORD_W-1:0] pl_cmd_record,

  output logic                retire_valid,
  output logic                wb_sent_valid,
  output logic [ENTRY_W-1:0]  sent_entry,
  output logic                idle
);

  logic                in_ready;
  logic                read_turn;
  logic                low_free;
  logic                grant_wb;
  logic                grant_fill;
  logic                grant_read;
  logic                grant_write;
  logic                accept;
  logic [2:0]          in_op;
  logic [ADDR_W-1:0]   in_addr;
  logic [ENTRY_W-1:0]  in_entry;
  logic                in_last;
  logic                in_owned;

  // grant
  assign low_free = in_ready & ~wb_valid & ~fill_valid;
  assign grant_wb = in_ready & wb_valid;
  assign grant_fill = in_ready & ~wb_valid & fill_valid;
  assign grant_read = low_free & read_valid & (~write_valid | read_turn);
  assign grant_write = low_free & write_valid & (~read_valid | ~read_turn);
  assign accept = grant_wb | grant_fill | grant_read | grant_write;

  assign wb_ready = grant_wb;
  assign fill_ready = grant_fill;
  assign read_ready = grant_read;
  assign write_ready = grant_write;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      read_turn <= 1'b0;
    end else if (grant_read) begin
      read_turn <= 1'b0;
    end else if (grant_write) begin
      read_turn <= 1'b1;
    end
  end

  always_comb begin
    in_op = write_op;
    in_addr = write_addr;
    in_entry = write_entry;
    in_last = write_last;
    in_owned = 1'b0;
    if (grant_wb) begin
      in_op = PL_META_WRITE;
      in_addr = wb_addr;
      in_entry = wb_entry;
      in_last = 1'b0;
      in_owned = wb_owned;
    end else if (grant_fill) begin
      in_op = PL_META_READ;
      in_addr = fill_addr;
      in_last = 1'b0;
    end else if (grant_read) begin
      in_op = read_op;
      in_addr = read_addr;
      in_entry = read_entry;
      in_last = read_last;
    end
  end

  // output stage
  logic                spare_valid;
  logic [2:0]          spare_op;
  logic [ADDR_W-1:0]   spare_addr;
  logic [RECORD_W-1:0] spare_record;
  logic [ENTRY_W-1:0]  spare_entry;
  logic                spare_last;
  logic                spare_owned;
  logic                spare_meta;
  logic                main_last;
  logic                main_owned;
  logic [ENTRY_W-1:0]  main_entry;
  logic                main_free;
  logic                load_main;
  logic                load_spare;
  logic                spare_valid_next;

  assign main_free = ~pl_cmd_valid | pl_cmd_ready;
  assign load_main = main_free & (spare_valid | accept);
  assign load_spare = accept & ~main_free;
  assign spare_valid_next = spare_valid ? ~main_free : load_spare;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pl_cmd_valid <= 1'b0;
      pl_cmd_op <= 3'd0;
      main_last <= 1'b0;
      main_owned <= 1'b0;
      spare_valid <= 1'b0;
      spare_op <= 3'd0;
      spare_last <= 1'b0;
      spare_owned <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        pl_cmd_valid <= spare_valid | accept;
        pl_cmd_op <= spare_valid ? spare_op : (accept ? in_op : 3'd0);
        main_last <= spare_valid ? spare_last : (accept & in_last);
        main_owned <= spare_valid ? spare_owned : (accept & in_owned);
      end
      if (load_spare) begin
        spare_op <= in_op;
        spare_last <= in_last;
        spare_owned <= in_owned;
      end
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  // Entry and meta flag are narrow and load with the op, without a clock gate.
  always_ff @(posedge clk) begin
    if (load_main) begin
      main_entry <= spare_valid ? spare_entry : in_entry;
    end
    if (load_spare) begin
      spare_entry <= in_entry;
      spare_meta <= grant_wb;
    end
  end

  logic main_addr_clk;
  logic main_record_clk;
  logic spare_addr_clk;
  logic spare_record_clk;

  dsp_clock_gate u_main_addr_gate (
    .clk         (clk),
    .enable      (load_main),
    .test_enable (test_enable),
    .gclk        (main_addr_clk)
  );

  always_ff @(posedge main_addr_clk) begin
    pl_cmd_addr <= spare_valid ? spare_addr : in_addr;
  end

  // The record register loads only for META_WRITE, since the port leaves it undefined
  // for every other code.
  dsp_clock_gate u_main_record_gate (
    .clk         (clk),
    .enable      (load_main & (spare_valid ? spare_meta : grant_wb)),
    .test_enable (test_enable),
    .gclk        (main_record_clk)
  );

  always_ff @(posedge main_record_clk) begin
    pl_cmd_record <= spare_valid ? spare_record : wb_record;
  end

  dsp_clock_gate u_spare_addr_gate (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (test_enable),
    .gclk        (spare_addr_clk)
  );

  always_ff @(posedge spare_addr_clk) begin
    spare_addr <= in_addr;
  end

  dsp_clock_gate u_spare_record_gate (
    .clk         (clk),
    .enable      (load_spare & grant_wb),
    .test_enable (test_enable),
    .gclk        (spare_record_clk)
  );

  always_ff @(posedge spare_record_clk) begin
    spare_record <= wb_record;
  end

  // accepted commands that an entry waits for
  always_ff @(posedge clk) begin
    if (core_reset) begin
      retire_valid <= 1'b0;
      wb_sent_valid <= 1'b0;
    end else begin
      retire_valid <= pl_cmd_valid & pl_cmd_ready & main_last;
      wb_sent_valid <= pl_cmd_valid & pl_cmd_ready & main_owned;
    end
  end

  always_ff @(posedge clk) begin
    sent_entry <= main_entry;
  end

  assign idle = ~pl_cmd_valid & ~spare_valid;

endmodule
