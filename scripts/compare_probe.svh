// Input trace and port log of a comparison probe, included in the module body
// after TAG; the probe opens its own log_file

  // Trace groups 0 to 2 go to the upstream file, and 3 and 4 to the downstream
  // file, which a replay can delay by whole core cycles.
  localparam int GROUP_HEADER = 0;
  localparam int GROUP_REGISTER = 1;
  localparam int GROUP_STATIC = 2;
  localparam int GROUP_POP = 3;
  localparam int GROUP_RELEASE = 4;
  localparam int GROUP_HEADER_TAKEN = 5;
  localparam int GROUP_POP_TAKEN = 6;
  localparam int GROUP_END = 9;

  int upstream_file = 0;
  int downstream_file = 0;
  int log_file = 0;

  longint unsigned cycle = 0;
  longint unsigned ctl_edge = 0;

  logic [116:0] header_group;
  logic [45:0]  register_group;
  logic [11:0]  static_group;
  logic [4:0]   pop_group;

  assign header_group = {hdr_tvalid, hdr_tlast, hdr_tkeep, hdr_tuser, hdr_tdata};
  assign register_group = {reg_req, reg_we, reg_addr, reg_wdata};
  assign static_group = {core_rst_n, ctl_rst_n, test_mode, scan_en, scan_in};
  assign pop_group = {pop_req_valid, pop_req_flow};

  initial begin
    string base;
    if ($value$plusargs("compare_trace=%s", base)) begin
      upstream_file = $fopen({base, ".up"}, "w");
      downstream_file = $fopen({base, ".down"}, "w");
      if (upstream_file == 0 || downstream_file == 0) begin
        $display("%s: cannot write the trace %s", TAG, base);
        $finish;
      end
    end
    // the values that the testbench set at time 0, taken once they have settled
    #1;
    if (upstream_file != 0) begin
      $fwrite(upstream_file, "0 %0d %h\n", GROUP_HEADER, header_group);
      $fwrite(upstream_file, "0 %0d %h\n", GROUP_REGISTER, register_group);
      $fwrite(upstream_file, "0 %0d %h\n", GROUP_STATIC, static_group);
      $fwrite(downstream_file, "0 %0d %h\n", GROUP_POP, pop_group);
      $fwrite(downstream_file, "0 %0d %h\n", GROUP_RELEASE, pop_rel_ready);
    end
  end

  // input trace
  always @(header_group) begin
    if (upstream_file != 0 && $time > 1) $fwrite(upstream_file, "%0d %0d %h\n", $time, GROUP_HEADER, header_group);
  end

  always @(register_group) begin
    if (upstream_file != 0 && $time > 1) $fwrite(upstream_file, "%0d %0d %h\n", $time, GROUP_REGISTER, register_group);
  end

  always @(static_group) begin
    if (upstream_file != 0 && $time > 1) $fwrite(upstream_file, "%0d %0d %h\n", $time, GROUP_STATIC, static_group);
  end

  always @(pop_group) begin
    if (downstream_file != 0 && $time > 1) $fwrite(downstream_file, "%0d %0d %h\n", $time, GROUP_POP, pop_group);
  end

  always @(pop_rel_ready) begin
    if (downstream_file != 0 && $time > 1) $fwrite(downstream_file, "%0d %0d %h\n", $time, GROUP_RELEASE, pop_rel_ready);
  end

  // Handshakes go into the trace ahead of the changes that the source makes at the same edge,
  // so that a replay can hold the source until its own design takes the transfer.
  always @(posedge core_clk) begin
    if (upstream_file != 0 && hdr_tvalid === 1'b1 && hdr_tready === 1'b1) begin
      $fwrite(upstream_file, "%0d %0d 1\n", $time, GROUP_HEADER_TAKEN);
    end
    if (downstream_file != 0 && pop_req_valid === 1'b1 && pop_req_ready === 1'b1) begin
      $fwrite(downstream_file, "%0d %0d 1\n", $time, GROUP_POP_TAKEN);
    end
  end

  final begin
    if (upstream_file != 0) begin
      $fwrite(upstream_file, "%0d %0d 0\n", $time, GROUP_END);
      $fclose(upstream_file);
      $fwrite(downstream_file, "%0d %0d 0\n", $time, GROUP_END);
      $fclose(downstream_file);
    end
  end

  // resets, by the first core cycle and control edge that see the new level
  always @(core_rst_n or ctl_rst_n) begin
    if (log_file != 0 && $time > 1) $fwrite(log_file, "X %0d %0d %0d %0d\n", cycle, ctl_edge, core_rst_n, ctl_rst_n);
  end

  // core side: outputs by change, logged by the probe at each core edge
  logic         previous_hdr_tready = 1'b0;
  logic         previous_pop_req_ready = 1'b0;
  logic [48:0]  previous_response = '0;
  logic [34:0]  previous_release = '0;
  logic [319:0] previous_backlog = '0;
  logic [7:0]   previous_scan_out = '0;

  logic [48:0] response;
  logic [34:0] release_offer;

  assign response = {pop_rsp_valid, pop_rsp_empty, pop_rsp_flow, pop_rsp_handle, pop_rsp_length};
  assign release_offer = {pop_rel_valid, pop_rel_cause, pop_rel_handle};

  task automatic log_outputs();
    if (log_file != 0) begin
      if (hdr_tready !== previous_hdr_tready) $fwrite(log_file, "O %0d u %h\n", cycle, hdr_tready);
      if (pop_req_ready !== previous_pop_req_ready) $fwrite(log_file, "O %0d p %h\n", cycle, pop_req_ready);
      if (response !== previous_response) $fwrite(log_file, "O %0d r %h\n", cycle, response);
      if (release_offer !== previous_release) $fwrite(log_file, "O %0d l %h\n", cycle, release_offer);
      if (bklg_bytes !== previous_backlog) $fwrite(log_file, "O %0d b %h\n", cycle, bklg_bytes);
      if (scan_out !== previous_scan_out) $fwrite(log_file, "O %0d s %h\n", cycle, scan_out);
    end
    previous_hdr_tready <= hdr_tready;
    previous_pop_req_ready <= pop_req_ready;
    previous_response <= response;
    previous_release <= release_offer;
    previous_backlog <= bklg_bytes;
    previous_scan_out <= scan_out;
  endtask

  // control side: requests and the acknowledge by change
  logic        previous_req = 1'b0;
  logic        previous_ack = 1'b0;
  logic [31:0] previous_rdata = '0;

  always @(posedge ctl_clk) begin
    if (log_file != 0) begin
      if (reg_req !== previous_req) $fwrite(log_file, "Q %0d %0d %0d %h %h\n", ctl_edge, reg_req, reg_we, reg_addr, reg_wdata);
      if (reg_ack !== previous_ack || reg_rdata !== previous_rdata) $fwrite(log_file, "A %0d %0d %h\n", ctl_edge, reg_ack, reg_rdata);
    end
    previous_req <= reg_req;
    previous_ack <= reg_ack;
    previous_rdata <= reg_rdata;
    ctl_edge <= ctl_edge + 1;
  end
