module ingress_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         table_ready,
  input  logic         mbist_hold,
  input  logic         in_tvalid,
  output logic         in_tready,
  input  logic [127:0] in_tdata,
  input  logic [15:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [8:0]   in_tuser,
  output logic         ingress_valid,
  input  logic         ingress_ready,
  output logic [127:0] ingress_data,
  output logic [15:0]  ingress_keep,
  output logic         ingress_last,
  output logic [8:0]   ingress_user,
  output logic         ingress_cut
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic [8:0]   skid_user;
  logic         take;
  logic         main_open;
  logic         skid_valid_next;
  logic         skid_cut;
  logic         port_open;
  logic         stopped;

  assign take      = in_tvalid && in_tready;
  assign main_open = !ingress_valid || ingress_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_open)
      skid_valid_next = 1'b0;
    else if (take)
      skid_valid_next = 1'b1;
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_tready  <= 1'b0;
    end else begin
      if (main_open)
        ingress_valid <= skid_valid || take;
      skid_valid <= skid_valid_next;
      in_tready  <= !skid_valid_next && table_ready && !mbist_hold;
    end
  end

  // mbist cut
  // mark the waiting beats of a buffer that the port had started but not
  // finished when in_tready fell for mbist, so that the segmenter discards
  // the whole buffer after the run instead of taking them as a new one
  assign stopped = mbist_hold && !in_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_open   <= 1'b0;
      skid_cut    <= 1'b0;
      ingress_cut <= 1'b0;
    end else begin
      if (take)
        port_open <= !in_tlast;
      skid_cut <= skid_valid && (skid_cut || (stopped && port_open));
      if (main_open)
        ingress_cut <= skid_valid && skid_cut;
      else if (stopped && port_open && !(skid_valid && ingress_last))
        ingress_cut <= 1'b1;
    end
  end

  // data registers load whether or not a beat is taken, so that no select
  // or enable depends on a pin; the source leaves only 550 ps of the cycle
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= in_tdata;
      skid_keep <= in_tkeep;
      skid_last <= in_tlast;
      skid_user <= in_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (main_open) begin
      ingress_data <= skid_valid ? skid_data : in_tdata;
      ingress_keep <= skid_valid ? skid_keep : in_tkeep;
      ingress_last <= skid_valid ? skid_last : in_tlast;
      ingress_user <= skid_valid ? skid_user : in_tuser;
    end
  end

endmodule
