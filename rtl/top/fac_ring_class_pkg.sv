// -----------------------------------------------------------------------------
// fac_ring_class_pkg.sv : ring credit classes and response routing
// -----------------------------------------------------------------------------

package fac_ring_class_pkg;

  import fac_pkg::NODE_W;

  // Classes 0 to 2 keep the numbers of fac_pkg (CLASS_LOCAL, CLASS_TRANSIT,
  // CLASS_RESPONSE). Class 3 holds the responses that have still to cross
  // the dateline, the one link on which the node ID falls.
  localparam int RING_CLASSES = 4;
  localparam int CLASS_WRAP   = 3;

  // Class of a response sent toward the next node, and whether no node on
  // the ring can hold its destination. Node IDs rise along the ring except
  // across the dateline, so a destination between this node and the next
  // is held by none, and neither is one beyond the dateline's two ends.
  function automatic logic [1:0] response_route(
    input logic [NODE_W-1:0] destination,
    input logic [NODE_W-1:0] node_id,
    input logic [NODE_W-1:0] next_node_id
  );
    logic wrap;
    logic no_node;

    if (next_node_id > node_id) begin
      wrap    = destination <= node_id;
      no_node = (destination > node_id) && (destination < next_node_id);
    end else begin
      wrap    = 1'b0;
      no_node = (destination < next_node_id) || (destination > node_id);
    end
    return {wrap, no_node};
  endfunction

endpackage
