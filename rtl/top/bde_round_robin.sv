// Round-robin pick of one of eight requests, starting at the pointer
module bde_round_robin (
  input  logic [7:0] request,
  input  logic [2:0] pointer,
  output logic       found,
  output logic [2:0] winner
);

  function automatic logic [2:0] lowest(input logic [7:0] bits);
    casez (bits)
      8'b???????1: return 3'd0;
      8'b??????10: return 3'd1;
      8'b?????100: return 3'd2;
      8'b????1000: return 3'd3;
      8'b???10000: return 3'd4;
      8'b??100000: return 3'd5;
      8'b?1000000: return 3'd6;
      default: return 3'd7;
    endcase
  endfunction

  // Requests at or above the pointer go first, then the rest from the bottom.
  logic [7:0] upper;

  assign upper = request & (8'hFF << pointer);
  assign found = |request;
  assign winner = |upper ? lowest(upper) : lowest(request);

endmodule
