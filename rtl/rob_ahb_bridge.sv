// AHB-Lite slave that carries each access to the core-domain registers by a four-phase handshake.
module rob_ahb_bridge (
  input  logic        fab_clk,
  input  logic        fab_rst,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,             // IDLE and BUSY look alike here
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        req,
  output logic [11:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,                    // core-domain level
  input  logic [31:0] ack_rdata,              // stable while ack is high
  input  logic        ack_error,

  input  logic        core_in_reset,          // core-domain level
  input  logic        irq_core,
  output logic        ahb_irq
);

  // Fabric cycles the link stays quiet after an abandoned request, enough for the core to see req
  // fall and for any acknowledge it raised meanwhile to clear the synchronizer.
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    PHASE_IDLE,       // no data phase of ours, or the last one ends this cycle
    PHASE_LAUNCH,     // waiting for the link, write data on the bus
    PHASE_WAIT,       // request raised, waiting for ack
    PHASE_ERROR,      // first ERROR cycle
    PHASE_ERROR_END   // second ERROR cycle, next address phase may be sampled
  } phase_t;

  typedef enum logic [1:0] {
    LINK_IDLE,        // req and ack both low
    LINK_REQUEST,     // req high
    LINK_RELEASE,     // req low, waiting for ack to fall
    LINK_DRAIN        // req dropped without an ack, waiting out the round trip
  } link_t;

  // SYNCHRONIZERS

  logic ack_seen;
  logic core_reset_seen;

  rob_sync u_ack_sync (
    .clk(fab_clk),
    .d(ack),
    .q(ack_seen)
  );

  rob_sync u_core_reset_sync (
    .clk(fab_clk),
    .d(core_in_reset),
    .q(core_reset_seen)
  );

  rob_sync u_irq_sync (
    .clk(fab_clk),
    .d(irq_core),
    .q(ahb_irq)
  );

  // ADDRESS PHASE

  phase_t      phase;
  link_t       link;
  logic [2:0]  drain_count;
  logic [11:0] pending_addr;
  logic        pending_write;
  logic        transfer;
  logic        unsupported;
  logic        link_free;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign unsupported = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'b00);
  assign link_free = link == LINK_IDLE;

  // TRANSFER CONTROL

  // A transfer that starts while the reset synchronizer still holds the bridge, in the two fab_clk edges after
  // fab_rst_n rises, is answered with ERROR, so that no access is taken and silently dropped.
  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      pending_addr <= '0;
      pending_write <= 1'b0;
      ahb_hrdata <= '0;
      if (phase == PHASE_ERROR) begin
        phase <= PHASE_ERROR_END;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else if (transfer) begin
        phase <= PHASE_ERROR;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else begin
        phase <= PHASE_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end else begin
      case (phase)
        PHASE_IDLE, PHASE_ERROR_END: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          if (transfer) begin
            pending_addr <= ahb_haddr;
            pending_write <= ahb_hwrite;
            ahb_hreadyout <= 1'b0;
            if (unsupported || core_reset_seen) begin
              phase <= PHASE_ERROR;
              ahb_hresp <= 1'b1;
            end else if (!ahb_hwrite && link_free) begin
              phase <= PHASE_WAIT;
            end else begin
              phase <= PHASE_LAUNCH;
            end
          end
        end

        PHASE_LAUNCH: begin
          if (core_reset_seen) begin
            phase <= PHASE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (link_free) begin
            phase <= PHASE_WAIT;
          end
        end

        PHASE_WAIT: begin
          if (ack_seen) begin
            ahb_hrdata <= ack_rdata;
            if (ack_error) begin
              phase <= PHASE_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              phase <= PHASE_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (core_reset_seen) begin
            phase <= PHASE_ERROR;
            ahb_hresp <= 1'b1;
          end
        end

        PHASE_ERROR: begin
          phase <= PHASE_ERROR_END;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
        end
      endcase
    end
  end

  // LINK CONTROL

  logic launch_read;
  logic launch_pending;
  logic abandon;

  // A read starts in its address phase when the link is free. A write waits one cycle for its data.
  assign launch_read = (phase == PHASE_IDLE || phase == PHASE_ERROR_END) && transfer && !unsupported
                       && !core_reset_seen && !ahb_hwrite && link_free;
  assign launch_pending = (phase == PHASE_LAUNCH) && !core_reset_seen && link_free;
  assign abandon = (phase == PHASE_WAIT) && !ack_seen && core_reset_seen;

  always_ff @(posedge fab_clk) begin
    if (fab_rst) begin
      link <= LINK_DRAIN;
      drain_count <= '0;
      req <= 1'b0;
    end else begin
      case (link)
        LINK_IDLE: begin
          if (launch_read || launch_pending) begin
            link <= LINK_REQUEST;
            req <= 1'b1;
          end
        end

        LINK_REQUEST: begin
          if (ack_seen) begin
            link <= LINK_RELEASE;
            req <= 1'b0;
          end else if (abandon) begin
            link <= LINK_DRAIN;
            drain_count <= '0;
            req <= 1'b0;
          end
        end

        LINK_RELEASE: begin
          if (!ack_seen) begin
            link <= LINK_IDLE;
          end
        end

        default: begin
          if (drain_count != DRAIN_CYCLES) begin
            drain_count <= drain_count + 1'b1;
          end else if (!ack_seen) begin
            link <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // BUS CHECKS

  // HREADY can only be high in our data phase when we drive it high.
  a_transfer_when_ready: assert property (
    @(posedge fab_clk) disable iff (fab_rst)
    transfer |-> (phase == PHASE_IDLE || phase == PHASE_ERROR_END)
  );

  // REQUEST FIELDS

  // These flops are left out of the fabric reset on purpose. After a fabric reset the core may
  // still be finishing the abandoned access, and a reset value here could reach it as a torn
  // address or write. They change only while the link is idle.
  always_ff @(posedge fab_clk) begin
    if (launch_read) begin
      req_addr <= ahb_haddr;
      req_write <= 1'b0;
    end else if (launch_pending) begin
      req_addr <= pending_addr;
      req_write <= pending_write;
      req_wdata <= ahb_hwdata;
    end
  end

endmodule
