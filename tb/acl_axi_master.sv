module acl_axi_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        aresetn,
  input  longint      cycle,
  output logic        awvalid,
  input  logic        awready,
  output logic [15:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [15:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import acl_ref_pkg::*;

  localparam int TIMEOUT = 6000;

  // channel order of a write: 0 together, 1 address first, 2 data first
  int order_mode = 0;
  int response_delay = 0;
  int response_delay_max = 0;
  bit expect_first_cycle = 0;
  int accesses = 0;
  event write_handshake;
  event read_handshake;
  longint last_write_handshake = -1;

  int writes_open = 0;
  int addresses_open = 0;
  int data_open = 0;
  int reads_open = 0;
  bit reset_seen = 0;
  bit in_reset = 0;
  longint last_reset_edge = -10;
  bit write_stalled = 0;
  bit read_stalled = 0;
  logic [1:0] held_bresp = 0;
  logic [1:0] held_rresp = 0;
  logic [31:0] held_rdata = 0;

  // outputs change on the falling edge of clk, half a core cycle after the AXI edge
  logic next_awvalid = 0;
  logic [15:0] next_awaddr = 0;
  logic next_wvalid = 0;
  logic [31:0] next_wdata = 0;
  logic [3:0] next_wstrb = 0;
  logic next_bready = 0;
  logic next_arvalid = 0;
  logic [15:0] next_araddr = 0;
  logic next_rready = 0;

  initial begin
    awvalid = 0;
    awaddr = 0;
    wvalid = 0;
    wdata = 0;
    wstrb = 0;
    bready = 0;
    arvalid = 0;
    araddr = 0;
    rready = 0;
  end

  always @(negedge clk) begin
    awvalid = next_awvalid;
    awaddr = next_awaddr;
    wvalid = next_wvalid;
    wdata = next_wdata;
    wstrb = next_wstrb;
    bready = next_bready;
    arvalid = next_arvalid;
    araddr = next_araddr;
    rready = next_rready;
  end

  // response ready delays repeat from run to run
  logic [15:0] delay_state = 16'hACE1;

  function automatic int next_delay();
    if (response_delay_max > 0) begin
      delay_state = {delay_state[14:0], delay_state[15] ^ delay_state[13] ^ delay_state[12]
                     ^ delay_state[10]};
      return int'(delay_state) % (response_delay_max + 1);
    end
    return response_delay;
  endfunction

  // the bench's own check that an access meant for the first cycle after the AXI reset is there
  function automatic void check_first_cycle(logic [15:0] address);
    if (expect_first_cycle && last_reset_edge != cycle - 2)
      fail($sformatf("bench: access to %04h at cycle %0d is not in the first cycle after the AXI reset (cycle %0d)",
                     address, cycle, last_reset_edge));
    expect_first_cycle = 0;
  endfunction

  task automatic drop_all();
    next_awvalid = 0;
    next_wvalid = 0;
    next_bready = 0;
    next_arvalid = 0;
    next_rready = 0;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       input logic [3:0] strobe, output logic [1:0] response,
                       output bit responded, output longint handshake, output longint completed);
    bit address_done;
    bit data_done;
    bit first;
    int lag;
    int delay;
    int waited;
    responded = 0;
    response = 2'bxx;
    handshake = -1;
    completed = -1;
    address_done = 0;
    data_done = 0;
    first = 1;
    waited = 0;
    accesses++;
    // one channel may lead by an AXI cycle or two, but never waits for the other's ready
    lag = order_mode == 0 ? 0 : 1 + accesses % 2;
    next_awaddr = address;
    next_wdata = data;
    next_wstrb = strobe;
    next_awvalid = order_mode != 2;
    next_wvalid = order_mode != 1;
    delay = next_delay();
    next_bready = delay == 0;
    while (!(address_done && data_done)) begin
      @(posedge aclk);
      if (!aresetn) begin
        drop_all();
        return;
      end
      if (first)
        check_first_cycle(address);
      first = 0;
      if (awvalid && awready) begin
        address_done = 1;
        next_awvalid = 0;
      end
      if (wvalid && wready) begin
        data_done = 1;
        next_wvalid = 0;
      end
      if (lag > 0) begin
        lag--;
        if (lag == 0 && order_mode == 1 && !data_done)
          next_wvalid = 1;
        if (lag == 0 && order_mode == 2 && !address_done)
          next_awvalid = 1;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("cycle %0d: write to %04h never accepted", cycle, address));
        drop_all();
        return;
      end
    end
    handshake = cycle;
    last_write_handshake = cycle;
    ->write_handshake;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        drop_all();
        return;
      end
      if (bready && bvalid) begin
        response = bresp;
        responded = 1;
        completed = cycle;
        next_bready = 0;
        return;
      end
      if (delay > 0) begin
        delay--;
        if (delay == 0)
          next_bready = 1;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("cycle %0d: no response to the write to %04h", cycle, address));
        drop_all();
        return;
      end
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] response, output bit responded,
                      output longint handshake, output longint completed);
    bit first;
    int delay;
    int waited;
    responded = 0;
    response = 2'bxx;
    data = 'x;
    handshake = -1;
    completed = -1;
    first = 1;
    waited = 0;
    accesses++;
    next_araddr = address;
    next_arvalid = 1;
    delay = next_delay();
    next_rready = delay == 0;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        drop_all();
        return;
      end
      if (first)
        check_first_cycle(address);
      first = 0;
      if (arvalid && arready) begin
        next_arvalid = 0;
        break;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("cycle %0d: read of %04h never accepted", cycle, address));
        drop_all();
        return;
      end
    end
    handshake = cycle;
    ->read_handshake;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn) begin
        drop_all();
        return;
      end
      if (rready && rvalid) begin
        data = rdata;
        response = rresp;
        responded = 1;
        completed = cycle;
        next_rready = 0;
        return;
      end
      if (delay > 0) begin
        delay--;
        if (delay == 0)
          next_rready = 1;
      end
      if (++waited > TIMEOUT) begin
        fail($sformatf("cycle %0d: no data for the read of %04h", cycle, address));
        drop_all();
        return;
      end
    end
  endtask

  // protocol checks on every edge of the AXI clock
  always @(posedge aclk) begin
    if (!aresetn) begin
      if (in_reset && (bvalid !== 1'b0 || rvalid !== 1'b0))
        fail($sformatf("cycle %0d: response valid during the AXI reset", cycle));
      in_reset = 1;
      reset_seen = 1;
      last_reset_edge = cycle;
      writes_open = 0;
      addresses_open = 0;
      data_open = 0;
      reads_open = 0;
      write_stalled = 0;
      read_stalled = 0;
    end else if (reset_seen) begin
      in_reset = 0;
      if ($isunknown({awready, wready, bvalid, arready, rvalid}))
        fail($sformatf("cycle %0d: unknown AXI handshake output", cycle));
      if (write_stalled && (bvalid !== 1'b1 || bresp !== held_bresp))
        fail($sformatf("cycle %0d: write response changed before it was taken", cycle));
      if (read_stalled && (rvalid !== 1'b1 || rresp !== held_rresp || rdata !== held_rdata))
        fail($sformatf("cycle %0d: read response changed before it was taken", cycle));
      if (bvalid && writes_open == 0)
        fail($sformatf("cycle %0d: write response with no write outstanding", cycle));
      if (rvalid && reads_open == 0)
        fail($sformatf("cycle %0d: read response with no read outstanding", cycle));
      if (bvalid && bresp !== RESP_OKAY && bresp !== RESP_SLVERR)
        fail($sformatf("cycle %0d: write response %0b is neither OKAY nor SLVERR", cycle, bresp));
      if (rvalid && rresp !== RESP_OKAY && rresp !== RESP_SLVERR)
        fail($sformatf("cycle %0d: read response %0b is neither OKAY nor SLVERR", cycle, rresp));
      if (rvalid && $isunknown(rdata))
        fail($sformatf("cycle %0d: unknown read data", cycle));
      if (awvalid && awready)
        addresses_open++;
      if (wvalid && wready)
        data_open++;
      while (addresses_open > 0 && data_open > 0) begin
        addresses_open--;
        data_open--;
        writes_open++;
      end
      if (bvalid && bready)
        writes_open--;
      if (arvalid && arready)
        reads_open++;
      if (rvalid && rready)
        reads_open--;
      write_stalled = bvalid && !bready;
      read_stalled = rvalid && !rready;
      held_bresp = bresp;
      held_rresp = rresp;
      held_rdata = rdata;
    end
  end

endmodule
