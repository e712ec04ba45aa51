module tc_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        transfer,
  output logic        transfer_write,
  output logic [9:0]  transfer_address,
  input  logic        core_ready,
  input  logic        done,
  input  logic [31:0] read_data
);

  logic [9:0] word;
  logic       accept;
  logic       mapped;
  logic       sized;
  logic       aligned;
  logic       legal;
  logic       finish;

  // address map
  assign word = haddr[11:2];
  assign mapped = word[9:2] == 8'h00 || word[9:2] == 8'h04 || ((word[9:6] == 4'b0100 || word[9:6] == 4'b0110) && word[5:4] != 2'b11);

  // only word writes, reads up to a word, aligned to their size
  assign sized = hwrite ? hsize == 3'd2 : hsize <= 3'd2;
  assign aligned = !(hsize[0] && haddr[0]) && !(hsize[1] && haddr[1:0] != 2'b00);
  assign legal = mapped && sized && aligned && core_ready;

  // hreadyout and hresp are the state: 10 idle, 00 waiting on the bridge,
  // 01 and 11 the two cycles of an ERROR response
  assign accept = hreadyout && hsel && hready && htrans[1];
  assign transfer = !hreadyout && !hresp;
  assign finish = transfer && core_ready && done;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else if (hreadyout) begin
      hreadyout <= !accept;
      hresp <= accept && !legal;
    end else if (hresp) begin
      hreadyout <= 1'b1;
    end else if (!core_ready) begin
      hresp <= 1'b1;
    end else if (done) begin
      hreadyout <= 1'b1;
    end
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      transfer_write <= 1'b0;
      transfer_address <= 10'd0;
    end else if (accept) begin
      transfer_write <= hwrite;
      transfer_address <= word;
    end
  end

  // read data only in the last cycle of a read
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (finish && !transfer_write) begin
      hrdata <= read_data;
    end else begin
      hrdata <= 32'd0;
    end
  end

endmodule
