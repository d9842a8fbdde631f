// Reference Chien search for the unit testbench, on its own log and antilog tables
package chien_ref;

  localparam int ORDER = 16383;
  localparam int POLY = 'h4443;
  localparam int DATA_BITS = 8192;
  localparam int FIFO_DEPTH = 24;

  int exp_table [ORDER];
  int log_table [ORDER + 1];

  // search input and results
  int lambda [25];
  int roots;
  int data_count;
  int data_positions [FIFO_DEPTH];

  function automatic void build();
    int value;
    value = 1;
    for (int e = 0; e < ORDER; e++) begin
      exp_table[e] = value;
      log_table[value] = e;
      value = value << 1;
      if (value >= ORDER + 1) begin
        value = value ^ POLY;
      end
    end
  endfunction

  function automatic int alpha(int e);
    int k;
    k = e % ORDER;
    if (k < 0) begin
      k = k + ORDER;
    end
    return exp_table[k];
  endfunction

  function automatic int mul(int a, int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return exp_table[(log_table[a] + log_table[b]) % ORDER];
  endfunction

  // lambda at x by Horner's rule, coefficients above deg ignored
  function automatic int evaluate(int deg, int x);
    int acc;
    int top;
    top = deg > 24 ? 24 : deg;
    acc = 0;
    for (int i = top; i >= 0; i--) begin
      acc = mul(acc, x) ^ lambda[i];
    end
    return acc;
  endfunction

  // Position p is a root when lambda(alpha^-(n-1-p)) = 0. Only the first FIFO_DEPTH data
  // roots are kept, as the unit writes at most that many.
  function automatic void search(int deg, int n);
    roots = 0;
    data_count = 0;
    for (int k = 0; k < FIFO_DEPTH; k++) begin
      data_positions[k] = 'h3FFF;
    end
    for (int p = 0; p < n; p++) begin
      if (evaluate(deg, alpha(-(n - 1 - p))) == 0) begin
        roots++;
        if (p < DATA_BITS && data_count < FIFO_DEPTH) begin
          data_positions[data_count] = p;
          data_count++;
        end
      end
    end
  endfunction

endpackage
