// transfer kinds
localparam logic [1:0] IDLE = 2'b00;
localparam logic [1:0] BUSY = 2'b01;
localparam logic [1:0] NONSEQ = 2'b10;
localparam logic [1:0] SEQ = 2'b11;

localparam logic [2:0] BYTE = 3'd0;
localparam logic [2:0] HALF = 3'd1;
localparam logic [2:0] WORD = 3'd2;
localparam logic [2:0] DOUBLE = 3'd3;

localparam logic [2:0] SINGLE = 3'd0;
localparam logic [2:0] INCR = 3'd1;

localparam int MOST_WAITS = 200;

typedef struct packed {
  logic [31:0] tag;
  logic        sel;
  logic [1:0]  trans;
  logic        write;
  logic [2:0]  size;
  logic [2:0]  burst;
  logic [11:0] addr;
  logic [31:0] wdata;
} ahb_item_t;

typedef struct packed {
  logic [31:0] tag;
  logic        error;
  logic        aborted;
  logic [15:0] waits;
  logic [31:0] rdata;
} ahb_reply_t;

ahb_item_t ahb_pending[$];
ahb_item_t ahb_on_release[$];
ahb_reply_t ahb_replies[$];
int ahb_next_tag = 1;
int ahb_done_tag = 0;

// master phases
logic ap_valid = 1'b0;
ahb_item_t ap_item = '0;
logic dp_valid = 1'b0;
ahb_item_t dp_item = '0;
int dp_waits = 0;
logic dp_error_first = 1'b0;

// hresetn asserts at once and releases on an hclk edge
logic hreset_request = 1'b0;
logic hreset_held_n = 1'b1;
assign hresetn = hreset_held_n && !hreset_request;

// a data phase of another slave ends at once with OKAY
assign hready = (dp_valid && dp_item.sel) ? hreadyout : 1'b1;

function automatic ahb_item_t ahb_item(logic [1:0] trans, logic write, logic [2:0] size, logic [11:0] addr,
                                       logic [31:0] wdata = 32'h0, logic sel = 1'b1, logic [2:0] burst = SINGLE);
  ahb_item_t item;
  item.tag = 0;
  item.sel = sel;
  item.trans = trans;
  item.write = write;
  item.size = size;
  item.burst = burst;
  item.addr = addr;
  item.wdata = wdata;
  return item;
endfunction

task automatic ahb_reply(ahb_reply_t reply);
  ahb_replies.push_back(reply);
  ahb_done_tag = reply.tag;
endtask

task automatic ahb_abort_all();
  ahb_reply_t reply;
  reply = '0;
  reply.aborted = 1'b1;
  if (dp_valid) begin
    reply.tag = dp_item.tag;
    ahb_reply(reply);
  end
  if (ap_valid) begin
    reply.tag = ap_item.tag;
    ahb_reply(reply);
  end
  while (ahb_pending.size() > 0) begin
    reply.tag = ahb_pending.pop_front().tag;
    ahb_reply(reply);
  end
endtask

task automatic ahb_drive_idle();
  hsel <= 1'b0;
  htrans <= IDLE;
  hwrite <= 1'b0;
  hsize <= WORD;
  hburst <= SINGLE;
  haddr <= 12'h0;
endtask

task automatic ahb_launch(logic releasing);
  ahb_item_t item;
  if (ahb_pending.size() > 0) begin
    item = ahb_pending.pop_front();
    ap_valid <= 1'b1;
    ap_item <= item;
    hsel <= item.sel;
    htrans <= item.trans;
    hwrite <= item.write;
    hsize <= item.size;
    hburst <= item.burst;
    haddr <= item.addr;
  end else begin
    ap_valid <= 1'b0;
    ahb_drive_idle();
  end
  if (releasing)
    dp_valid <= 1'b0;
endtask

always @(posedge hclk or negedge hresetn) begin
  ahb_reply_t reply;
  if (!hresetn) begin
    dp_waits = 0;
    dp_error_first = 1'b0;
    hwdata <= 32'h0;

    // the first address phase goes out with the release, so that the slave samples it in its first cycle
    if (!hreset_request) begin
      hreset_held_n <= 1'b1;
      ahb_launch(1'b1);
    end else begin
      ahb_abort_all();
      ap_valid <= 1'b0;
      dp_valid <= 1'b0;
      hreset_held_n <= 1'b0;
      ahb_drive_idle();
    end
  end else if (hready) begin
    if (dp_valid) begin
      reply = '0;
      reply.tag = dp_item.tag;
      reply.error = dp_item.sel && hresp;
      reply.waits = dp_waits[15:0];
      reply.rdata = hrdata;
      ahb_reply(reply);
      if (dp_item.sel && hresp && !dp_error_first)
        fail($sformatf("ERROR response at 0x%03h took one cycle, two are required", dp_item.addr));
      if (dp_item.sel && !dp_item.trans[1] && (dp_waits != 0 || hresp))
        fail($sformatf("IDLE or BUSY at 0x%03h got %0d wait states, error %0b", dp_item.addr, dp_waits, hresp));
    end
    dp_valid <= ap_valid;
    dp_item <= ap_item;
    dp_waits = 0;
    dp_error_first = 1'b0;
    hwdata <= (ap_valid && ap_item.write) ? ap_item.wdata : 32'h5A5A_A5A5;
    ahb_launch(1'b0);
  end else begin
    dp_waits++;
    if (dp_error_first && !hresp)
      fail($sformatf("ERROR response at 0x%03h dropped hresp before hreadyout rose", dp_item.addr));
    dp_error_first = hresp;
    if (dp_waits == MOST_WAITS)
      fail($sformatf("transfer at 0x%03h still waiting after %0d hclk cycles", dp_item.addr, MOST_WAITS));
  end
end

// hrdata outside a read's data phase
logic reset_done = 1'b0;

always @(posedge hclk) begin
  if (reset_done && hresetn && !(dp_valid && dp_item.sel && dp_item.trans[1] && !dp_item.write) && hrdata !== 32'h0)
    fail($sformatf("hrdata is 0x%08h outside a read's data phase", hrdata));
  if (reset_done && hresetn && (hreadyout === 1'bx || hresp === 1'bx))
    fail("hreadyout or hresp unknown");
end

// transfers
task automatic ahb_push(ahb_item_t item, bit on_release = 1'b0);
  item.tag = ahb_next_tag;
  ahb_next_tag++;
  if (on_release)
    ahb_on_release.push_back(item);
  else
    ahb_pending.push_back(item);
endtask

task automatic ahb_flush();
  int target;
  target = ahb_next_tag - 1;
  wait (ahb_done_tag >= target);
endtask

task automatic ahb_take(output ahb_reply_t reply);
  if (ahb_replies.size() == 0) begin
    fail("no AHB reply left to take");
    reply = '0;
    reply.aborted = 1'b1;
  end else begin
    reply = ahb_replies.pop_front();
  end
endtask

task automatic ahb_clear_replies();
  ahb_replies.delete();
endtask

task automatic ahb_single(ahb_item_t item, output ahb_reply_t reply);
  ahb_clear_replies();
  ahb_push(item);
  ahb_flush();
  reply = ahb_replies[ahb_replies.size() - 1];
  ahb_clear_replies();
endtask

task automatic write_reg(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0);
  ahb_reply_t reply;
  ahb_single(ahb_item(NONSEQ, 1'b1, WORD, addr, data), reply);
  if (reply.aborted)
    fail($sformatf("write of 0x%03h was aborted", addr));
  else if (reply.error != expect_error)
    fail($sformatf("write of 0x%08h to 0x%03h answered %s, expected %s", data, addr,
                   reply.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
endtask

task automatic read_reg(logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0,
                        input logic [2:0] size = WORD);
  ahb_reply_t reply;
  ahb_single(ahb_item(NONSEQ, 1'b0, size, addr), reply);
  data = reply.rdata;
  if (reply.aborted)
    fail($sformatf("read of 0x%03h was aborted", addr));
  else if (reply.error != expect_error)
    fail($sformatf("read of 0x%03h answered %s, expected %s", addr,
                   reply.error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
endtask

task automatic expect_reg(logic [11:0] addr, logic [31:0] value, string what = "");
  logic [31:0] data;
  read_reg(addr, data);
  if (data !== value)
    fail($sformatf("register 0x%03h %s reads 0x%08h, expected 0x%08h", addr, what, data, value));
endtask

// core reset seen by the slave: reads of ID answer ERROR until the core is out of reset
task automatic wait_core_ready();
  ahb_reply_t reply;
  for (int attempt = 0; attempt < 64; attempt++) begin
    ahb_single(ahb_item(NONSEQ, 1'b0, WORD, ID_ADDR), reply);
    if (!reply.error && !reply.aborted) begin
      if (reply.rdata !== id_value)
        fail($sformatf("ID reads 0x%08h, expected 0x%08h", reply.rdata, id_value));
      return;
    end
  end
  fail("the slave still answers ERROR 64 transfers after the core reset");
endtask

task automatic hclk_cycles(int count);
  repeat (count) @(posedge hclk);
endtask

// hresetn asserts just before an edge and releases on the edge that follows the given count
task automatic assert_hresetn();
  @(posedge hclk);
  #(hclk_period * 0.9);
  hreset_request = 1'b1;
endtask

task automatic release_hresetn(int cycles);
  hclk_cycles(cycles);
  #(hclk_period * 0.1);
  while (ahb_on_release.size() > 0)
    ahb_pending.push_back(ahb_on_release.pop_front());
  hreset_request = 1'b0;
  wait (hresetn);
endtask

task automatic pulse_hresetn(int cycles = RESET_HCLK_CYCLES);
  assert_hresetn();
  release_hresetn(cycles);
endtask
