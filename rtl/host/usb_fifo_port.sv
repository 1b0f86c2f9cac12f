module usb_fifo_port #(
  parameter int RX_DEPTH_LOG2 = 5,
  parameter int INPUT_DELAY_TAPS = 127
) (
  input  logic                     clk_usb,
  input  logic                     rst_usb_n,
  input  logic                     flush,

  output logic [7:0]               usb_d_out,
  output logic [7:0]               usb_d_oe,
  input  logic [7:0]               usb_d_in,
  input  logic                     usb_rxf_n,
  input  logic                     usb_txe_n,
  output logic                     usb_rd_n,
  output logic                     usb_wr_n,
  output logic                     usb_oe_n,

  output logic                     rx_valid,
  output logic [7:0]               rx_data,
  input  logic [RX_DEPTH_LOG2:0]   rx_level,

  input  logic                     tx_valid,
  output logic                     tx_ready,
  input  logic [7:0]               tx_data,

  output logic                     rx_stalled
);

  localparam int RX_DEPTH    = 1 << RX_DEPTH_LOG2;
  localparam int BURST_LIMIT = 64;

  // input and output registers, all packed into the i/o cells
  logic [7:0] d_in_delayed;
  logic [7:0] d_in_sampled;
  logic       rxf_n_delayed;
  logic       rxf_n_sampled;

  logic [7:0] d_out_next;
  logic       d_oe_next;
  logic       rd_n_next;
  logic       wr_n_next;
  logic       oe_n_next;
  logic [7:0] tristate;

  // The inputs pass a DELAYG ahead of their registers because the input
  // register's hold time at the pad exceeds the device's minimum clock to
  // output. The enable registers hold the inverted enable and preset to off,
  // so each pad's T input sees its own register through two cancelling
  // inversions.
  for (genvar i = 0; i < 8; i++) begin : gen_data_pins
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_TAPS)) data_delay (.A(usb_d_in[i]), .Z(d_in_delayed[i]));
    (* syn_useioff *)
    IFS1P3DX data_input (.SCLK(clk_usb), .SP(1'b1), .CD(!rst_usb_n), .D(d_in_delayed[i]), .Q(d_in_sampled[i]));
    (* syn_useioff *)
    OFS1P3BX data_output (.SCLK(clk_usb), .SP(1'b1), .PD(!rst_usb_n), .D(d_out_next[i]), .Q(usb_d_out[i]));
    (* syn_useioff *)
    OFS1P3BX tristate_register (.SCLK(clk_usb), .SP(1'b1), .PD(!rst_usb_n), .D(!d_oe_next), .Q(tristate[i]));
  end

  assign usb_d_oe = ~tristate;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_TAPS)) rxf_delay (.A(usb_rxf_n), .Z(rxf_n_delayed));
  (* syn_useioff *)
  IFS1P3DX rxf_input (.SCLK(clk_usb), .SP(1'b1), .CD(!rst_usb_n), .D(rxf_n_delayed), .Q(rxf_n_sampled));

  // TXE_N is captured on the falling edge, without an input delay, so that by
  // each rising edge the port knows whether the byte under WR_N moves there.
  // Only the transmit choice below may use it, because nextpnr times this
  // register as if it ran on the rising edge; flow/usb_port_ooc.sh checks the
  // half-cycle paths.
  (* syn_useioff *) logic txe_n_fall;

  always_ff @(negedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) txe_n_fall <= 1'b1;
    else            txe_n_fall <= usb_txe_n;
  (* syn_useioff *)
  OFS1P3BX rd_output (.SCLK(clk_usb), .SP(1'b1), .PD(!rst_usb_n), .D(rd_n_next), .Q(usb_rd_n));
  (* syn_useioff *)
  OFS1P3BX wr_output (.SCLK(clk_usb), .SP(1'b1), .PD(!rst_usb_n), .D(wr_n_next), .Q(usb_wr_n));
  (* syn_useioff *)
  OFS1P3BX oe_output (.SCLK(clk_usb), .SP(1'b1), .PD(!rst_usb_n), .D(oe_n_next), .Q(usb_oe_n));

  // fabric copies of the strobes: loaded now, and seen by the device at the last edge
  logic rd_n_loaded, oe_n_loaded;
  logic rd_n_seen, oe_n_seen;

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      rd_n_loaded <= 1'b1;
      oe_n_loaded <= 1'b1;
      rd_n_seen   <= 1'b1;
      oe_n_seen   <= 1'b1;
    end else begin
      rd_n_loaded <= rd_n_next;
      oe_n_loaded <= oe_n_next;
      rd_n_seen   <= rd_n_loaded;
      oe_n_seen   <= oe_n_loaded;
    end

  // receive
  assign rx_valid = !rxf_n_sampled && !rd_n_seen && !oe_n_seen;
  assign rx_data  = d_in_sampled;

  // Three bytes can still arrive after this decision without showing in
  // rx_level: the one sampled now, the one under the strobe already loaded,
  // and the one this decision lets through.
  logic rx_room;
  assign rx_room = rx_level <= (RX_DEPTH_LOG2 + 1)'(RX_DEPTH - 3);

  // transmit staging ring
  // The ring is held twice, one copy read at the commit pointer and one at the
  // byte after it. With a single copy, synthesis merges the two reads into one
  // whose address depends on TXE_N, which puts the RAM read into the
  // half-cycle path.
  logic [7:0] staging_kept [8];
  logic [7:0] staging_following [8];
  logic [3:0] fill_pointer;
  logic [3:0] commit_pointer;
  logic [3:0] commit_following;
  logic [7:0] byte_kept;
  logic [7:0] byte_following;

  assign tx_ready = !flush && (fill_pointer - commit_pointer) != 4'd8;

  always_ff @(posedge clk_usb)
    if (tx_valid && tx_ready) begin
      staging_kept[fill_pointer[2:0]]      <= tx_data;
      staging_following[fill_pointer[2:0]] <= tx_data;
    end

  assign commit_following = commit_pointer + 4'd1;
  assign byte_kept        = staging_kept[commit_pointer[2:0]];
  assign byte_following   = staging_following[commit_following[2:0]];

  // the byte under WR_N is always the one at the commit pointer
  logic wr_n_loaded;
  logic txe_n_seen;
  logic taken;

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) txe_n_seen <= 1'b1;
    else            txe_n_seen <= txe_n_fall;

  assign taken = !wr_n_loaded && !txe_n_fall;

  // mode
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_READ_OPEN,
    PORT_READ,
    PORT_TURN,
    PORT_WRITE,
    PORT_WRITE_END
  } port_state_t;

  port_state_t state;
  logic [6:0]  burst_count;
  logic        tx_pending;
  logic        tx_wanted;
  logic        rx_wanted;
  logic        write_stop;
  (* keep *) logic present_kept;
  (* keep *) logic present_following;
  logic        present;

  assign tx_pending = !flush && fill_pointer != commit_pointer;
  assign tx_wanted  = tx_pending && !txe_n_seen;
  assign rx_wanted  = !rxf_n_sampled && rx_room;
  assign write_stop = flush || (rx_wanted && (txe_n_seen || burst_count >= 7'(BURST_LIMIT)));

  // Both outcomes of the edge now ending are prepared a full cycle ahead, and
  // taken picks one in the last LUT level, which leaves half a cycle from the
  // TXE_N register.
  assign present_kept      = state == PORT_WRITE && !write_stop && tx_pending;
  assign present_following = state == PORT_WRITE && !write_stop && fill_pointer != commit_following;
  assign present           = taken ? present_following : present_kept;

  always_comb begin
    d_out_next = taken ? byte_following : byte_kept;
    d_oe_next  = 1'b0;
    rd_n_next  = 1'b1;
    wr_n_next  = !present;
    oe_n_next  = 1'b1;
    case (state)
      PORT_READ_OPEN: oe_n_next = 1'b0;
      PORT_READ: begin
        oe_n_next = 1'b0;
        rd_n_next = !rx_wanted;
      end
      PORT_WRITE, PORT_WRITE_END: d_oe_next = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      state       <= PORT_IDLE;
      burst_count <= '0;
    end else begin
      case (state)
        PORT_IDLE: begin
          burst_count <= '0;
          if (rx_wanted && !flush) state <= PORT_READ_OPEN;
          else if (tx_wanted)      state <= PORT_WRITE;
        end
        PORT_READ_OPEN: state <= PORT_READ;
        PORT_READ: begin
          if (!rd_n_next && burst_count != 7'(BURST_LIMIT)) burst_count <= burst_count + 1'b1;
          if (flush || (tx_wanted && (!rx_wanted || burst_count >= 7'(BURST_LIMIT)))) begin
            state       <= PORT_TURN;
            burst_count <= '0;
          end
        end
        PORT_TURN: state <= tx_wanted ? PORT_WRITE : PORT_IDLE;
        PORT_WRITE: begin
          if (!wr_n_loaded && burst_count != 7'(BURST_LIMIT)) burst_count <= burst_count + 1'b1;
          if (wr_n_loaded && !present_kept) begin
            state       <= PORT_WRITE_END;
            burst_count <= '0;
          end
        end
        default: state <= PORT_IDLE;
      endcase
    end

  // A refused byte stays under WR_N for the next edge, and a taken one is
  // followed by the next byte at once, so the device takes every byte once
  // and in order at up to a byte per clock.
  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) begin
      fill_pointer   <= '0;
      commit_pointer <= '0;
      wr_n_loaded    <= 1'b1;
    end else begin
      wr_n_loaded <= wr_n_next;
      if (flush) begin
        fill_pointer   <= '0;
        commit_pointer <= '0;
      end else begin
        if (tx_valid && tx_ready) fill_pointer <= fill_pointer + 1'b1;
        if (taken) commit_pointer <= commit_following;
      end
    end

  // the device offers a byte that the crossing has no room for
  always_ff @(posedge clk_usb or negedge rst_usb_n)
    if (!rst_usb_n) rx_stalled <= 1'b0;
    else            rx_stalled <= !rxf_n_sampled && !rx_room;

endmodule
