// Cut request sweep over the crossing's bounds

`timescale 1ns / 1ps

module cut_request_tb;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] ITER = 12'h004;
  localparam logic [11:0] WAVE = 12'h100;

  // Clocks, crossing delays and the first transfer after each reset
  real core_period;
  real fabric_period;
  real request_delay;
  real held_delay;
  real return_delay;
  real reset_offset;
  int  first_kind;
  int  low_edges;
  int  steps;

  initial begin
    if (!$value$plusargs("core_period=%f", core_period)) core_period = 12.5;
    if (!$value$plusargs("fabric_period=%f", fabric_period)) fabric_period = 20.0;
    if (!$value$plusargs("request_delay=%f", request_delay)) request_delay = 0.0;
    if (!$value$plusargs("held_delay=%f", held_delay)) held_delay = 0.0;
    if (!$value$plusargs("return_delay=%f", return_delay)) return_delay = 0.0;
    if (!$value$plusargs("reset_offset=%f", reset_offset)) reset_offset = 0.0;
    if (!$value$plusargs("first=%d", first_kind)) first_kind = 0;
    if (!$value$plusargs("low_edges=%d", low_edges)) low_edges = 0;
    if (!$value$plusargs("steps=%d", steps)) steps = 200;
  end

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fabric_n = 1'b0;
  real         fabric_stretch = 0.0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic [2:0]  hsize = 3'd2;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Bridge side of the crossing
  logic        request;
  logic [4:0]  register_index;
  logic        register_write;
  logic [31:0] register_write_data;
  logic        acknowledge_far = 1'b0;
  logic        core_ready_far = 1'b0;
  logic [31:0] read_data_far;
  logic        error_far;

  // Register file side of the crossing
  logic        request_far = 1'b0;
  logic [4:0]  index_far;
  logic        write_far;
  logic [31:0] write_data_far;
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] register_read_data;
  logic        register_error;

  logic              hold_next;
  logic [3:0]        iterations;
  logic [15:0][31:0] waveform;

  // Run the clocks, with one fabric cycle stretched where a step asks
  initial begin
    #3.3;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2);
      clk_core = 1'b0;
      #(core_period / 2);
    end
  end

  initial begin
    forever begin
      clk_fabric = 1'b1;
      #(fabric_period / 2);
      clk_fabric = 1'b0;
      #(fabric_period / 2 + fabric_stretch);
      fabric_stretch = 0.0;
    end
  end

  // Delay every crossing bit by its bound
  always @(request) request_far <= #(request_delay) request;
  always @(register_index) index_far <= #(held_delay) register_index;
  always @(register_write) write_far <= #(held_delay) register_write;
  always @(register_write_data) write_data_far <= #(held_delay) register_write_data;
  always @(acknowledge) acknowledge_far <= #(return_delay) acknowledge;
  always @(core_ready) core_ready_far <= #(return_delay) core_ready;
  always @(register_read_data) read_data_far <= #(return_delay) register_read_data;
  always @(register_error) error_far <= #(return_delay) register_error;

  ahb_bridge u_ahb_bridge (
    .clk                 (clk_fabric),
    .rst_n               (rst_fabric_n),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hsize               (hsize),
    .hwrite              (hwrite),
    .hwdata              (hwdata),
    .hready              (hreadyout),
    .hrdata              (hrdata),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .request             (request),
    .register_index      (register_index),
    .register_write      (register_write),
    .register_write_data (register_write_data),
    .acknowledge         (acknowledge_far),
    .core_ready          (core_ready_far),
    .register_read_data  (read_data_far),
    .register_error      (error_far)
  );

  register_file u_register_file (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .scan_en             (1'b0),
    .request             (request_far),
    .register_index      (index_far),
    .register_write      (write_far),
    .register_write_data (write_data_far),
    .acknowledge         (acknowledge),
    .core_ready          (core_ready),
    .register_read_data  (register_read_data),
    .register_error      (register_error),
    .busy                (1'b0),
    .loading             (1'b0),
    .burst_counted       (1'b0),
    .drops_counted       (2'd0),
    .hold_next           (hold_next),
    .iterations          (iterations),
    .waveform            (waveform)
  );

  // Watch for HOLD, which no transfer of the sweep sets
  bit hold_seen;

  always @(posedge clk_core) begin
    if (hold_next) begin
      hold_seen = 1'b1;
    end
  end

  // Run one transfer from its address phase to its response
  task automatic transfer(input logic [11:0] address, input bit write, input logic [2:0] size,
                          input logic [31:0] data, output bit error, output logic [31:0] rdata);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    do @(posedge clk_fabric); while (!hreadyout);
    #0.5;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    do @(posedge clk_fabric); while (!hreadyout);
    error = hresp;
    rdata = hrdata;
    if (hresp) begin
      @(posedge clk_fabric);
    end
    #0.5;
  endtask

  logic [31:0] expected [16];
  int          faults = 0;
  int          wrong_responses = 0;

  // Count a fault and report it
  task automatic fault(input int step, input string what);
    faults++;
    $display("cut request step %0d: %s", step, what);
  endtask

  initial begin
    bit          error;
    int          entry;
    int          other;
    real         offset;
    logic [31:0] cut_value;
    logic [31:0] rdata;
    string       response;

    // Start both sides out of reset
    #50.0;
    rst_core_n = 1'b1;
    #(40 * core_period);
    rst_fabric_n = 1'b1;
    #(20 * fabric_period);
    for (int index = 0; index < 16; index++) begin
      expected[index] = waveform[index];
    end
    $display("cut request sweep: clk_core %0.2f ns, clk_fabric %0.2f ns, delays %0.1f/%0.1f/%0.1f ns, first %0d, reset low at %0d edges, %0d steps",
             core_period, fabric_period, request_delay, held_delay, return_delay, first_kind, low_edges, steps);

    for (int step = 0; step < steps; step++) begin
      // Shift the fabric phase against the core clock
      fabric_stretch = ((step * 7919) % 1000) * fabric_period / 1000.0;
      repeat (3) @(posedge clk_fabric);
      #0.5;
      entry = step % 16;
      other = (step + 5) % 16;
      cut_value = $urandom | 32'h1;
      offset = reset_offset > 0.0 ? reset_offset : 0.3 + (step * 0.77) - fabric_period * $floor(step * 0.77 / fabric_period);
      if (offset > fabric_period - 0.4) begin
        offset = fabric_period - 0.4;
      end
      hold_seen = 1'b0;

      // Cut a table write by a fabric reset soon after its request rises
      hsel = 1'b1;
      htrans = 2'b10;
      haddr = WAVE + 4 * entry;
      hwrite = 1'b1;
      hsize = 3'd2;
      do @(posedge clk_fabric); while (!hreadyout);
      #0.5;
      hsel = 1'b0;
      htrans = 2'b00;
      hwdata = cut_value;
      @(posedge request);
      #(offset);
      rst_fabric_n = 1'b0;
      repeat (low_edges) @(posedge clk_fabric);
      @(negedge clk_fabric);
      #(fabric_period / 2 - 0.3);
      rst_fabric_n = 1'b1;

      // Take the first transfer in the first cycle after the reset
      case (first_kind)
        0: begin
          transfer(CTRL, 1, 3'd2, 32'd0, error, rdata);
          if (error) fault(step, "the CTRL write after the reset ended with ERROR");
        end
        1: begin
          transfer(ITER, 0, 3'd2, 32'd0, error, rdata);
          if (error || rdata !== 32'd4) begin
            wrong_responses++;
            response = error ? "ERROR" : "OKAY";
            fault(step, $sformatf("the ITER read after the reset gave %s %h, expected OKAY 00000004", response, rdata));
          end
        end
        default: begin
          transfer(WAVE + 4 * other, 1, 3'd0, ~cut_value, error, rdata);
          if (!error) fault(step, $sformatf("the byte write to WAVE%0d after the reset ended with OKAY", other));
        end
      endcase

      // Expect the cut write performed as itself or not at all
      #(6 * core_period + 6 * fabric_period);
      if (hold_seen) begin
        fault(step, $sformatf("HOLD was set, with the reset %0.2f ns after the request rose", offset));
      end
      for (int index = 0; index < 16; index++) begin
        if (index == entry && (waveform[index] === expected[index] || waveform[index] === cut_value)) begin
          expected[index] = waveform[index];
        end else if (waveform[index] !== expected[index]) begin
          fault(step, $sformatf("WAVE%0d reads %h, expected %h (the cut write was %h to WAVE%0d)", index,
                                waveform[index], expected[index], cut_value, entry));
          expected[index] = waveform[index];
        end
      end
      if (iterations !== 4'd4) begin
        fault(step, $sformatf("ITER reads %0d, expected 4", iterations));
        transfer(ITER, 1, 3'd2, 32'd4, error, rdata);
      end
      if (u_register_file.hold) begin
        transfer(CTRL, 1, 3'd2, 32'd0, error, rdata);
      end
    end

    $display("cut request sweep: %0d faults (%0d wrong responses) in %0d steps", faults, wrong_responses, steps);
    $finish;
  end

endmodule
