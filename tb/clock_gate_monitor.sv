package clock_gate_monitor_pkg;

  bit    idle_window = 1'b0;
  string gate_names[$];
  int    open_cycles[$];
  int    gated_edges[$];

  // Flattened designs give escaped names, so backslashes and spaces are dropped.
  function automatic int add_gate(string name);
    string plain = "";
    foreach (name[index])
      if (name[index] != "\\" && name[index] != " ")
        plain = {plain, name[index]};
    gate_names.push_back(plain);
    open_cycles.push_back(0);
    gated_edges.push_back(0);
    return gate_names.size() - 1;
  endfunction

  function automatic void clear_counts();
    foreach (gate_names[index]) begin
      open_cycles[index] = 0;
      gated_edges[index] = 0;
    end
  endfunction

  // Number of monitors on the cell of the given clock_gate instance.
  function automatic int gate_matches(string path);
    string suffix = {".", path, ".u_cell.u_idle_monitor"};
    int found = 0;
    foreach (gate_names[index]) begin
      string name = gate_names[index];
      if (name.len() >= suffix.len() && name.substr(name.len() - suffix.len(), name.len() - 1) == suffix)
        found++;
    end
    return found;
  endfunction

endpackage

module clock_gate_monitor (
  input logic clk,
  input logic enable,
  input logic gclk
);
  import clock_gate_monitor_pkg::*;

  int index;

  initial index = add_gate($sformatf("%m"));

  always @(posedge clk)
    if (idle_window && enable !== 1'b0)
      open_cycles[index]++;

  always @(posedge gclk)
    if (idle_window)
      gated_edges[index]++;

endmodule
