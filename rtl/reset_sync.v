module reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output rst_sync_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan controls the core reset directly. The bypass stays two gates of its own, so that with
  // test_mode held low no path leads from rst_n past the synchronizer; folded into one gate, it
  // was drawn with a redundant term on rst_n that case analysis on test_mode does not cut.
  (* keep *) wire bypass = test_mode & rst_n;
  (* keep *) wire held = ~test_mode & stage2;
  assign rst_sync_n = bypass | held;

endmodule
