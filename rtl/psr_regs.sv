// AHB-Lite register port in hclk, with the crossings to and from the core.
// An address phase is decoded as it is taken: reads of the AHB-side registers
// and refused transfers answer at once, writes wait one cycle so that HWDATA
// can be checked, and reads of STATUS and the counters wait for a four-phase
// handshake with the core. The address-phase register runs on the hresetn pin,
// so a transfer that arrives while the internal reset is still held is kept
// and answered once that reset has ended. The core captures a copy of
// CHAIN.FIRST and SLICES that follows the registers only while a second
// four-phase handshake shows the core's synchronized enable low.
module psr_regs
  import psr_pkg::*;
#(
  localparam int SLICES_FIELD_BITS = $clog2(MAX_SLICES + 1)
) (
  input  logic                                    hclk,
  input  logic                                    hresetn,
  input  logic                                    ahb_rst_n,
  input  logic                                    clk,
  input  logic                                    core_rst_n,

  // AHB-Lite slave
  input  logic                                    ahb_sel,
  input  logic [7:0]                              ahb_addr,
  input  logic                                    ahb_transfer,
  input  logic                                    ahb_write,
  input  logic [2:0]                              ahb_size,
  input  logic [31:0]                             ahb_wdata,
  input  logic                                    ahb_ready,
  output logic                                    ahb_readyout,
  output logic [31:0]                             ahb_rdata,
  output logic                                    ahb_resp,

  // Configuration to the core
  output logic                                    enable_sync,
  output logic                                    chain_first,
  output logic [SLOTS-1:0][SLICES_FIELD_BITS-1:0] core_slices,

  // Read handshake with the core
  output logic                                    read_request_sync,
  output logic [3:0]                              read_select,
  input  logic                                    read_ack,
  input  logic [31:0]                             read_data
);

  // Register words
  localparam logic [3:0] WORD_CTRL = 4'h0;
  localparam logic [3:0] WORD_CHAIN = 4'h1;
  localparam logic [3:0] WORD_STATUS = 4'h2;
  localparam logic [3:0] WORD_PARAMS = 4'h3;
  localparam logic [3:0] WORD_SLICES0 = 4'h4;
  localparam logic [3:0] WORD_SLICES3 = 4'h7;
  localparam logic [3:0] WORD_MERGE_COUNT = 4'h8;
  localparam logic [3:0] WORD_LAST = 4'hC;

  // Revision of the register map and function, read in PARAMS[31:24] from
  // release 1.3; a new layout or a speed grade of the same function keeps it
  localparam logic [7:0] REVISION = 8'd3;
  localparam logic [31:0] PARAMS_VALUE = {REVISION, 8'(LINK_LOOP), 8'(LINK_ENTRIES), 8'(BYPASS_DEPTH)};
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // Data phase states
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_HOLD,
    PHASE_WRITE_CHECK,
    PHASE_WRITE_DONE,
    PHASE_ERROR_FIRST,
    PHASE_ERROR_SECOND,
    PHASE_CORE_WAIT
  } phase_t;

  phase_t phase;

  // Crossings
  logic ctrl_enable;
  logic read_request;
  logic ack_sync;
  logic core_out_of_reset;
  logic core_reset;

  psr_sync #(.WIDTH(1)) u_enable_sync (
    .clk(clk),
    .in(ctrl_enable),
    .out(enable_sync)
  );

  psr_sync #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .in(read_request),
    .out(read_request_sync)
  );

  psr_sync #(.WIDTH(1)) u_ack_sync (
    .clk(hclk),
    .in(read_ack),
    .out(ack_sync)
  );

  psr_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk(hclk),
    .in(core_rst_n),
    .out(core_out_of_reset)
  );

  assign core_reset = !core_out_of_reset;

  // Configuration handshake
  // The AHB side raises the request while CTRL.ENABLE is 0 and the previous
  // acknowledge is seen low. The core acknowledges while its synchronized
  // enable is 0. A request rises at least one hclk edge after the enable
  // fell, so the enable's synchronizer has sampled 0 by the edge at which the
  // request's first stage reads 1, and an acknowledge never answers an enable
  // that the core can still see as 1. While the acknowledge is seen and the
  // enable is still 0, the core's enable stays 0, so the copy may change.
  logic config_request;
  logic config_request_sync;
  logic config_ack;
  logic config_ack_sync;
  logic config_free;

  psr_sync #(.WIDTH(1)) u_config_request_sync (
    .clk(clk),
    .in(config_request),
    .out(config_request_sync)
  );

  // No reset: the request is reset, so the acknowledge is defined two clk
  // edges after it.
  always_ff @(posedge clk) begin
    config_ack <= config_request_sync && !enable_sync;
  end

  psr_sync #(.WIDTH(1)) u_config_ack_sync (
    .clk(hclk),
    .in(config_ack),
    .out(config_ack_sync)
  );

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      config_request <= 1'b0;
    end else begin
      config_request <= !ctrl_enable && (config_request || !config_ack_sync);
    end
  end

  assign config_free = config_request && config_ack_sync && !ctrl_enable;

  // Request of this edge
  // A held transfer is replayed from the address-phase register once the
  // internal reset has ended. Otherwise a new address phase is taken when
  // the previous data phase ends.
  logic       hold;
  logic       address_taken;
  logic       request_start;
  logic [7:0] request_addr;
  logic       request_write;
  logic [2:0] request_size;
  logic [7:0] addr_q;
  logic       write_q;
  logic [2:0] size_q;

  assign hold = phase == PHASE_HOLD;
  assign address_taken = ahb_sel && ahb_ready && ahb_transfer;
  assign request_start = hold ? ahb_rst_n : ahb_readyout && address_taken;
  assign request_addr = hold ? addr_q : ahb_addr;
  assign request_write = hold ? write_q : ahb_write;
  assign request_size = hold ? size_q : ahb_size;

  always_ff @(posedge hclk) begin
    if (!hold && ahb_readyout && address_taken) begin
      addr_q <= ahb_addr;
      write_q <= ahb_write;
      size_q <= ahb_size;
    end
  end

  // Decode
  logic [3:0] request_word;
  logic       request_mapped;
  logic       request_core;
  logic       request_writable;
  logic       request_config;
  logic       request_error;

  assign request_word = request_addr[5:2];
  assign request_mapped = request_addr[7:6] == 2'd0 && request_addr[1:0] == 2'd0 && request_word <= WORD_LAST;
  assign request_core = request_word == WORD_STATUS || request_word >= WORD_MERGE_COUNT;
  assign request_config = request_word == WORD_CHAIN || (request_word >= WORD_SLICES0 && request_word <= WORD_SLICES3);
  assign request_writable = request_word == WORD_CTRL || request_config;

  // A write of CTRL that ends at this edge already counts for the enable
  // check, so the next transfer sees the value that the core will see.
  logic       ctrl_enable_next;

  assign request_error = !request_mapped
                         || request_size != SIZE_WORD
                         || (request_write && !request_writable)
                         || (request_write && request_config && ctrl_enable_next);

  // Write check on HWDATA
  logic [3:0] target_word;
  logic       write_bad;
  logic [SLICES_FIELD_BITS-1:0] write_value_q;

  assign target_word = addr_q[5:2];

  always_comb begin
    case (target_word)
      WORD_CTRL: write_bad = ahb_wdata[31:1] != '0;
      WORD_CHAIN: write_bad = ahb_wdata[31:2] != '0;
      default: write_bad = ahb_wdata[31:SLICES_FIELD_BITS] != '0
                           || ahb_wdata[SLICES_FIELD_BITS-1:0] == '0
                           || ahb_wdata[SLICES_FIELD_BITS-1:0] > SLICES_FIELD_BITS'(MAX_SLICES);
    endcase
  end

  always_ff @(posedge hclk) begin
    if (phase == PHASE_WRITE_CHECK) begin
      write_value_q <= ahb_wdata[SLICES_FIELD_BITS-1:0];
    end
  end

  // A write that sets CTRL.ENABLE waits in its data phase until the core is
  // seen with the enable low, so the copy is current when the core captures.
  logic enable_wait;

  assign enable_wait = target_word == WORD_CTRL && ahb_wdata[0] && !ctrl_enable && !config_free;

  // Register file
  // The write is applied at the edge that ends its data phase. The next
  // values also feed the read select, so a read taken at that edge returns
  // the new value.
  logic       write_apply;
  logic [1:0] chain;
  logic [1:0] chain_next;
  logic [SLICES_FIELD_BITS-1:0] slices [SLOTS];
  logic [SLICES_FIELD_BITS-1:0] slices_next [SLOTS];

  assign write_apply = phase == PHASE_WRITE_DONE;

  always_comb begin
    ctrl_enable_next = ctrl_enable;
    chain_next = chain;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slices_next[slot] = slices[slot];
    end
    if (write_apply) begin
      case (target_word)
        WORD_CTRL: ctrl_enable_next = write_value_q[0];
        WORD_CHAIN: chain_next = write_value_q[1:0];
        default: slices_next[target_word[1:0]] = write_value_q;
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      ctrl_enable <= 1'b0;
      chain <= 2'b11;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slices[slot] <= SLICES_FIELD_BITS'(1);
      end
    end else begin
      ctrl_enable <= ctrl_enable_next;
      chain <= chain_next;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slices[slot] <= slices_next[slot];
      end
    end
  end

  // Copy that the core captures
  // It takes the registers' next values at every edge at which the core is
  // seen with the enable low, and holds them otherwise, also through an AHB
  // reset. It has no reset: a write that sets CTRL.ENABLE waits until it has
  // followed the registers.
  always_ff @(posedge hclk) begin
    if (config_free) begin
      chain_first <= chain_next[0];
      for (int slot = 0; slot < SLOTS; slot++) begin
        core_slices[slot] <= slices_next[slot];
      end
    end
  end

  // AHB-side read value
  logic [31:0] register_value;

  always_comb begin
    case (request_word)
      WORD_CTRL: register_value = {31'd0, ctrl_enable_next};
      WORD_CHAIN: register_value = {30'd0, chain_next};
      WORD_PARAMS: register_value = PARAMS_VALUE;
      default: register_value = 32'(slices_next[request_word[1:0]]);
    endcase
  end

  // Core-side values while the core is in reset
  logic [31:0] core_reset_value;
  logic [31:0] held_reset_value;

  assign core_reset_value = (request_word == WORD_STATUS) ? 32'd1 : 32'd0;
  assign held_reset_value = (read_select == WORD_STATUS) ? 32'd1 : 32'd0;

  // Data phase
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase <= PHASE_IDLE;
      ahb_readyout <= 1'b1;
      ahb_resp <= 1'b0;
      read_request <= 1'b0;
    end else begin
      case (phase)
        PHASE_WRITE_CHECK: begin
          if (write_bad) begin
            phase <= PHASE_ERROR_FIRST;
            ahb_readyout <= 1'b0;
            ahb_resp <= 1'b1;
          end else if (!enable_wait) begin
            phase <= PHASE_WRITE_DONE;
            ahb_readyout <= 1'b1;
            ahb_resp <= 1'b0;
          end
        end

        PHASE_ERROR_FIRST: begin
          phase <= PHASE_ERROR_SECOND;
          ahb_readyout <= 1'b1;
          ahb_resp <= 1'b1;
        end

        // The request is raised only while the acknowledge of the previous
        // read is seen low, and a core reset ends the wait at once.
        PHASE_CORE_WAIT: begin
          if (core_reset) begin
            phase <= PHASE_IDLE;
            ahb_readyout <= 1'b1;
            read_request <= 1'b0;
          end else if (read_request && ack_sync) begin
            phase <= PHASE_IDLE;
            ahb_readyout <= 1'b1;
            read_request <= 1'b0;
          end else if (!read_request && !ack_sync) begin
            read_request <= 1'b1;
          end
        end

        default: begin
          if (request_start) begin
            if (!ahb_rst_n) begin
              phase <= PHASE_HOLD;
              ahb_readyout <= 1'b0;
              ahb_resp <= 1'b0;
            end else if (request_error) begin
              phase <= PHASE_ERROR_FIRST;
              ahb_readyout <= 1'b0;
              ahb_resp <= 1'b1;
            end else if (request_write) begin
              phase <= PHASE_WRITE_CHECK;
              ahb_readyout <= 1'b0;
              ahb_resp <= 1'b0;
            end else if (request_core && !core_reset) begin
              phase <= PHASE_CORE_WAIT;
              ahb_readyout <= 1'b0;
              ahb_resp <= 1'b0;
              read_request <= !ack_sync;
            end else begin
              phase <= PHASE_IDLE;
              ahb_readyout <= 1'b1;
              ahb_resp <= 1'b0;
            end
          end else if (!hold) begin
            phase <= PHASE_IDLE;
            ahb_readyout <= 1'b1;
            ahb_resp <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data and select
  always_ff @(posedge hclk) begin
    if (phase == PHASE_CORE_WAIT) begin
      if (core_reset) begin
        ahb_rdata <= held_reset_value;
      end else if (read_request && ack_sync) begin
        ahb_rdata <= read_data;
      end
    end else if (request_start && ahb_rst_n && !request_write) begin
      ahb_rdata <= request_core ? core_reset_value : register_value;
    end
  end

  always_ff @(posedge hclk) begin
    if (phase != PHASE_CORE_WAIT && request_start && request_core) begin
      read_select <= request_word;
    end
  end

endmodule
