// Core side of the configuration and status crossings.
module pfs_config_sync (
  input  logic         clk,
  input  logic         rst,

  // APB DOMAIN, HELD
  input  logic         presetn,
  input  logic         apb_alive,
  input  logic         config_toggle,
  input  logic         restart_toggle,
  input  logic         clear_toggle,
  input  logic [6:0]   held_chain,          // 6:3 length, 2:0 position
  input  logic [11:0]  held_dwell,
  input  logic [6:0]   held_depth,
  input  logic [31:0]  held_threshold,
  input  logic [12:0]  held_loop,           // 12:9 KI, 8:5 KP, 4:0 ERR
  input  logic [5:0]   held_slip_latency,
  input  logic         status_ack,

  // CAPTURED CONFIGURATION
  output logic [2:0]   position,
  output logic [3:0]   length,
  output logic         head,
  output logic         first,
  output logic [11:0]  dwell,
  output logic [6:0]   depth,
  output logic [31:0]  threshold,
  output logic [4:0]   err_shift,
  output logic [3:0]   kp_shift,
  output logic [3:0]   ki_shift,
  output logic [5:0]   slip_latency,
  output logic         reloaded,
  output logic         restart,
  output logic         clear,

  // STATUS
  input  logic [191:0] status_live,
  output logic [191:0] status_held,
  output logic         status_toggle
);

  // SYNCHRONIZERS
  logic presetn_seen;
  logic alive_seen;
  logic config_sync;
  logic restart_sync;
  logic clear_sync;
  logic ack_sync;

  pfs_synchronizer u_sync_presetn (.clk(clk), .d(presetn),        .q(presetn_seen));
  pfs_synchronizer u_sync_alive   (.clk(clk), .d(apb_alive),      .q(alive_seen));
  pfs_synchronizer u_sync_config  (.clk(clk), .d(config_toggle),  .q(config_sync));
  pfs_synchronizer u_sync_restart (.clk(clk), .d(restart_toggle), .q(restart_sync));
  pfs_synchronizer u_sync_clear   (.clk(clk), .d(clear_toggle),   .q(clear_sync));
  pfs_synchronizer u_sync_ack     (.clk(clk), .d(status_ack),     .q(ack_sync));

  // APB STATE
  // Toggles are reset with the APB registers, so a change is trusted only
  // while the APB side was up in this cycle and the one before.
  logic apb_up;
  logic apb_up_last;
  logic listening;

  assign apb_up    = presetn_seen && alive_seen;
  assign listening = apb_up && apb_up_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_up_last <= 1'b0;
    end else begin
      apb_up_last <= apb_up;
    end
  end

  // TOGGLE TRACKING
  logic reload_pending;
  logic config_seen;
  logic restart_seen;
  logic clear_seen;
  logic capture;

  assign capture = reload_pending || (listening && config_sync != config_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_pending <= 1'b1;
      reloaded       <= 1'b0;
      restart        <= 1'b0;
      clear          <= 1'b0;
      config_seen    <= 1'b0;
      restart_seen   <= 1'b0;
      clear_seen     <= 1'b0;
    end else begin
      reload_pending <= 1'b0;
      reloaded       <= reload_pending;
      restart        <= listening && restart_sync != restart_seen;
      clear          <= listening && clear_sync != clear_seen;
      if (reload_pending || apb_up) begin
        config_seen  <= config_sync;
        restart_seen <= restart_sync;
        clear_seen   <= clear_sync;
      end
    end
  end

  // CAPTURE
  logic [3:0] length_next;
  logic [2:0] position_next;

  always_comb begin
    if (held_chain[6:3] == 4'd0) begin
      length_next = 4'd1;
    end else if (held_chain[6:3] > 4'd8) begin
      length_next = 4'd8;
    end else begin
      length_next = held_chain[6:3];
    end
    if ({1'b0, held_chain[2:0]} >= length_next) begin
      position_next = 3'(length_next - 4'd1);
    end else begin
      position_next = held_chain[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position     <= 3'd0;
      length       <= 4'd1;
      head         <= 1'b1;
      first        <= 1'b1;
      dwell        <= 12'd128;
      depth        <= 7'd16;
      threshold    <= 32'h0001_0000;
      err_shift    <= 5'd2;
      kp_shift     <= 4'd0;
      ki_shift     <= 4'd6;
      slip_latency <= 6'd8;
    end else if (capture) begin
      position     <= position_next;
      length       <= length_next;
      head         <= {1'b0, position_next} == length_next - 4'd1;
      first        <= position_next == 3'd0;
      dwell        <= (held_dwell < 12'd64) ? 12'd64 : held_dwell;
      depth        <= (held_depth < 7'd4) ? 7'd4 : ((held_depth > 7'd120) ? 7'd120 : held_depth);
      threshold    <= held_threshold;
      err_shift    <= held_loop[4:0];
      kp_shift     <= held_loop[8:5];
      ki_shift     <= held_loop[12:9];
      slip_latency <= (held_slip_latency < 6'd2) ? 6'd2 : held_slip_latency;
    end
  end

  // STATUS CROSSING
  always_ff @(posedge clk) begin
    if (rst) begin
      status_held   <= '0;
      status_toggle <= 1'b0;
    end else if (ack_sync == status_toggle) begin
      status_held   <= status_live;
      status_toggle <= !status_toggle;
    end
  end

endmodule
