// Event ingress FIFO

module event_ingress (
  input  logic        link_clk,
  input  logic        link_quiet_n,
  input  logic        link_rst_n,
  input  logic        ev_valid,
  output logic        ev_ready,
  input  logic [63:0] ev_data,

  input  logic        clk,
  input  logic        fifo_rst_n,
  input  logic        core_ready,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_pop
);

  localparam int DEPTH = 16;

  logic [63:0] entry_q [DEPTH];

  logic [4:0]  write_bin_q;
  logic [4:0]  write_gray_q;
  logic [4:0]  write_bin_next;
  logic [4:0]  write_gray_next;
  logic [4:0]  read_gray_link;
  logic        core_ready_link;
  logic        ready_q;
  logic        push;
  logic        full_next;

  logic [4:0]  read_bin_q;
  logic [4:0]  read_gray_q;
  logic [4:0]  read_bin_next;
  logic [4:0]  write_gray_core;
  logic        pop;

  // Synchronize the read pointer into link_clk
  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk (link_clk),
      .d   (read_gray_q[i]),
      .q   (read_gray_link[i])
    );
  end

  sync_bit u_ready_sync (
    .clk (link_clk),
    .d   (core_ready),
    .q   (core_ready_link)
  );

  // Advance the write pointer
  always_comb begin
    push = ev_valid & ready_q;
    write_bin_next = write_bin_q + {4'd0, push};
    write_gray_next = write_bin_next ^ (write_bin_next >> 1);
    full_next = write_gray_next == {~read_gray_link[4:3], read_gray_link[2:0]};
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      write_bin_q <= '0;
      write_gray_q <= '0;
    end else begin
      write_bin_q <= write_bin_next;
      write_gray_q <= write_gray_next;
    end
  end

  // Offer room for the next beat. The synchronized read pointer can only
  // lag, so the full test errs towards full.
  always_ff @(posedge link_clk) begin
    ready_q <= link_quiet_n & core_ready_link & ~full_next;
  end

  assign ev_ready = ready_q;

  // Store the beat
  always_ff @(posedge link_clk) begin
    if (push)
      entry_q[write_bin_q[3:0]] <= ev_data;
  end

  // Synchronize the write pointer into clk
  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk (clk),
      .d   (write_gray_q[i]),
      .q   (write_gray_core[i])
    );
  end

  // Present the head. It is hidden while the read side is in reset,
  // because the write pointer seen from there is stale until the link
  // side's own reset has crossed.
  always_comb begin
    head_valid = fifo_rst_n & (read_gray_q != write_gray_core);
    head_data = entry_q[read_bin_q[3:0]];
    pop = head_pop & head_valid;
    read_bin_next = read_bin_q + {4'd0, pop};
  end

  // Advance the read pointer
  always_ff @(posedge clk) begin
    if (!fifo_rst_n) begin
      read_bin_q <= '0;
      read_gray_q <= '0;
    end else begin
      read_bin_q <= read_bin_next;
      read_gray_q <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
