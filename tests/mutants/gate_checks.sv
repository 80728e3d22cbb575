// the blocks behind the gate read dep_channel only together with dep_commit,
// so the proofs compare this view and leave the raw port out of the match
module departure_view (
  input logic       dep_commit,
  input logic [6:0] dep_channel
);

  (* keep *) logic [6:0] committed_channel;

  assign committed_channel = dep_commit ? dep_channel : 7'd0;

endmodule

bind rru_gate departure_view u_departure_view (.*);
bind rru_gate_mutant departure_view u_departure_view (.*);
