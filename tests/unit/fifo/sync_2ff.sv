// Bench model of sync_2ff with a transport delay on d, set per instance by plusarg
`timescale 1ps / 1ps

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  string key;
  int    delay = 0;
  int    unsettled = 0;
  time   changed_at = 0;
  logic  d_late;
  logic  d_before;
  logic  d_now;
  logic  stage1;

  // The key is the instance name without u_sync_, or the generate block name without
  // g_sync_ and its index, so that each version of async_fifo finds its own delays. A
  // pointer bit takes the key with its index appended when that is given.
  function automatic string instance_key(input string path);
    int    dot;
    int    last_dot;
    string leaf;
    string scope;
    dot = -1;
    last_dot = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path.substr(i, i) == ".") begin
        dot = last_dot;
        last_dot = i;
      end
    end
    leaf = path.substr(last_dot + 1, path.len() - 1);
    if (leaf != "u_sync") begin
      return leaf.substr(7, leaf.len() - 1);
    end
    scope = path.substr(dot + 1, last_dot - 1);
    for (int i = 0; i < scope.len(); i++) begin
      if (scope.substr(i, i) == "[") begin
        return scope.substr(7, i - 1);
      end
    end
    return scope.substr(7, scope.len() - 1);
  endfunction

  function automatic string instance_index(input string path);
    int open_at;
    open_at = -1;
    for (int i = 0; i < path.len(); i++) begin
      if (path.substr(i, i) == "[") begin
        open_at = i;
      end else if (path.substr(i, i) == "]" && open_at >= 0) begin
        return path.substr(open_at + 1, i - 1);
      end
    end
    return "";
  endfunction

  // input delay
  initial begin
    key = instance_key($sformatf("%m"));
    if (!(key == "core_rst" || key == "stop_request" || key == "rearm" || key == "closed"
          || key == "down_ack" || key == "read" || key == "channel_down" || key == "stop_ack"
          || key == "write")) begin
      $fatal(1, "FAIL no delay key for synchronizer %m");
    end
    void'($value$plusargs({"delay_", key, "=%d"}, delay));
    if (instance_index($sformatf("%m")) != "") begin
      void'($value$plusargs({"delay_", key, "_", instance_index($sformatf("%m")), "=%d"}, delay));
    end
    void'($value$plusargs("unsettled=%d", unsettled));
    if (delay < 0 || delay > 1100) begin
      $fatal(1, "FAIL delay of %0d ps on %m is outside 0 to 1100 ps", delay);
    end

    // A variable initialized in its declaration gives no event, so the present value is
    // taken first.
    forever begin
      d_late <= #(delay) d;
      @(d);
    end
  end

  always @(d_late) begin
    d_before = d_now;
    d_now = d_late;
    changed_at = $time;
  end

  // With +unsettled, an input that changed less than that many ps before the edge is taken
  // at this edge or the next one, at random, as a flop that went metastable resolves.
  always_ff @(posedge clk) begin
    if (unsettled > 0 && $time - changed_at < unsettled && $urandom_range(1) == 0) begin
      stage1 <= d_before;
    end else begin
      stage1 <= d_late;
    end
    q <= stage1;
  end

endmodule
