// Logic that release 1.1 adds to the release 1.0 netlist. The ECO stage joins its two kinds of
// output to 1.0's logic without a gate on 1.0's late paths:
//   busy_force    any lane's held flag; the stage ORs it into an early input of the gate
//                 that gives 1.0's busy next state, which is then 1.0's value or 1
//   read_force    BUSY_RELEASE on a read of 8'h0C, where 1.0's read data is 0; the stage
//                 gates early inputs of 1.0's read-data gates so that a bit reads 1 where
//                 its read_force bit is 1
// Run D joined them behind 1.0's last gates (an or2 on busy, an a21o on each read-data bit),
// and missed setup by 0.534 ns: 1.0 left 0.089 ns on the read path.
module busy_release_patch (
  input  logic [3:0][8:0] occupancy,
  input  logic [3:0]      lane_enable,
  input  logic [8:0]      busy_limit,
  input  logic [8:0]      busy_release,
  input  logic [3:0]      over,
  input  logic            access_valid,
  input  logic            request_write,
  input  logic [7:0]      request_addr,
  input  logic [8:0]      request_data,
  output logic [3:0]      over_next,
  output logic            busy_force,
  output logic [8:0]      busy_release_next,
  output logic [8:0]      read_force
);

  localparam logic [7:0] ADDRESS_BUSY_RELEASE = 8'h0C;

  logic [3:0] held;
  logic       selected;

  // occupancy > threshold, written so that the two top bits, which the occupancy adders give
  // last (0.4 to 1.3 ns after bit 6 in release 1.0), meet the result of the lower bits one
  // selection each, next to the output. With '>' as written in the RTL, ABC left lane 2's bit
  // 7 eight gates from busy (run F).
  function automatic logic above(input logic [8:0] value, input logic [8:0] threshold);
    logic lower;
    logic upper;
    lower = value[6:0] > threshold[6:0];
    upper = value[7] ? (!threshold[7] || lower) : (!threshold[7] && lower);
    return value[8] ? (!threshold[8] || upper) : (!threshold[8] && upper);
  endfunction

  // over flag: set above the limit, held above the release value
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      held[l] = lane_enable[l] && over[l] && above(occupancy[l], busy_release);
      over_next[l] = (lane_enable[l] && above(occupancy[l], busy_limit)) || held[l];
    end
  end

  // 1.0's busy term already holds every lane's occupancy above the limit
  assign busy_force = held != 4'd0;

  // register and read data
  assign selected = access_valid && request_addr == ADDRESS_BUSY_RELEASE;
  assign busy_release_next = selected && request_write ? request_data : busy_release;
  assign read_force = selected ? busy_release : 9'd0;

endmodule
