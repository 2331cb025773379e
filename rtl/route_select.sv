// Output choice for one cell header, as a one-hot request in direction order.
// We route XY, or north-last when both the header and ADAPTIVE_EN ask for it, and
// then the X direction and south compete on credit level. A choice that points back
// at the arrival side is reported as a U-turn and never becomes a request.
module route_select
  import routing_unit_pkg::*;
#(
  parameter int DIRECTION = EAST
) (
  input  logic [10:0] header,
  input  logic [3:0] node_x,
  input  logic [3:0] node_y,
  input  logic adaptive_enable,
  input  logic [3:0][CREDIT_BITS-1:0] credit_level,
  output logic [3:0] request,
  output logic uturn
);

  logic [3:0] dest_x;
  logic [3:0] dest_y;
  logic [1:0] exit_side;
  logic adaptive;

  assign dest_x = header[3:0];
  assign dest_y = header[7:4];
  assign exit_side = header[9:8];
  assign adaptive = header[10];

  // Productive directions
  logic at_exit;
  logic go_east;
  logic go_west;
  logic go_north;
  logic go_south;

  assign at_exit = (dest_x == node_x) && (dest_y == node_y);
  assign go_east = dest_x > node_x;
  assign go_west = dest_x < node_x;
  assign go_north = dest_y > node_y;
  assign go_south = dest_y < node_y;

  // Credit comparison, X direction wins a tie
  logic east_before_south;
  logic west_before_south;
  logic south_by_credit;

  assign east_before_south = credit_level[EAST] >= credit_level[SOUTH];
  assign west_before_south = credit_level[WEST] >= credit_level[SOUTH];
  assign south_by_credit = adaptive && adaptive_enable && go_south && ((go_east && !east_before_south) || (go_west && !west_before_south));

  // Choice
  logic [3:0] choice;

  always_comb begin
    choice = '0;
    if (at_exit) begin
      choice[exit_side] = 1'b1;
    end else if (south_by_credit) begin
      choice[SOUTH] = 1'b1;
    end else if (go_east) begin
      choice[EAST] = 1'b1;
    end else if (go_west) begin
      choice[WEST] = 1'b1;
    end else if (go_north) begin
      choice[NORTH] = 1'b1;
    end else begin
      choice[SOUTH] = 1'b1;
    end
  end

  // U-turn filter
  always_comb begin
    request = choice;
    request[DIRECTION] = 1'b0;
  end

  assign uturn = choice[DIRECTION];

endmodule
