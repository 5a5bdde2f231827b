// Next-state logic that release 1.1 adds to the release 1.0 netlist. The *_start inputs are
// the next states that 1.0 computes for busy and the read data, which the patch extends.
module busy_release_patch (
  input  logic [3:0][8:0] occupancy,
  input  logic [3:0]      lane_enable,
  input  logic [8:0]      busy_limit,
  input  logic [8:0]      busy_release,
  input  logic [3:0]      over,
  input  logic            busy_start,
  input  logic [8:0]      read_data_start,
  input  logic            access_valid,
  input  logic            request_write,
  input  logic [7:0]      request_addr,
  input  logic [8:0]      request_data,
  output logic [3:0]      over_next,
  output logic            busy_next,
  output logic [8:0]      busy_release_next,
  output logic [8:0]      read_data_next
);

  localparam logic [7:0] ADDRESS_BUSY_RELEASE = 8'h0C;

  logic [3:0] held;
  logic       selected;

  // over flag
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      held[l] = lane_enable[l] && over[l] && occupancy[l] > busy_release;
      over_next[l] = (lane_enable[l] && occupancy[l] > busy_limit) || held[l];
    end
  end

  // The next states of 1.0 join through one kit cell each, which ABC leaves alone, because
  // these inputs arrive late: mapped by ABC, the read data took an inverter and an o21ai
  // behind 1.0's read mux and missed the 4.0 ns request bound by 0.049 ns (run B).
  logic any_held;
  assign any_held = held != 4'd0;

  // 1.0's busy term already holds every lane's occupancy above the limit
  sg13g2_or2_1 u_busy_next (.A(busy_start), .B(any_held), .X(busy_next));

  // register and read data
  assign selected = access_valid && request_addr == ADDRESS_BUSY_RELEASE;
  assign busy_release_next = selected && request_write ? request_data : busy_release;
  for (genvar i = 0; i < 9; i++) begin : g_read
    sg13g2_a21o_1 u_read_data_next (.A1(selected), .A2(busy_release[i]), .B1(read_data_start[i]),
                                    .X(read_data_next[i]));
  end

endmodule
