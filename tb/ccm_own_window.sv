// Simulation-only monitor of the ownership window in the context cache, bound
// into every copy of ccm_ctx_cache for make own-window. It prints, with the
// simulation time, each grant and release of command ownership and each update
// taken at the update port, with whether the owned key covers the update's key
// and dword 2 of its data, which the cases use as a marker.
module ccm_own_window_monitor (
  input logic         clk,
  input logic         update_push,
  input logic [10:0]  upd_key,
  input logic [127:0] upd_data,
  input logic         own_owned,
  input logic [10:0]  own_key,
  input logic         own_wide
);
  logic owned_before = 1'b0;

  always @(posedge clk) begin
    if (own_owned && !owned_before)
      $display("OWN-WINDOW %0t grant key %03h wide %0d", $time, own_key, own_wide);
    if (!own_owned && owned_before)
      $display("OWN-WINDOW %0t release key %03h wide %0d", $time, own_key, own_wide);
    if (update_push)
      $display("OWN-WINDOW %0t update key %03h covered %0d marker %08h", $time, upd_key,
               own_owned && upd_key[10:5] == own_key[10:5] && (own_wide || upd_key[4:0] == own_key[4:0]),
               upd_data[95:64]);
    owned_before <= own_owned;
  end
endmodule

bind ccm_ctx_cache ccm_own_window_monitor u_own_window (
  .clk         (clk),
  .update_push (update_push),
  .upd_key     (upd_key),
  .upd_data    (upd_data),
  .own_owned   (own_owned),
  .own_key     (own_key),
  .own_wide    (own_wide)
);
