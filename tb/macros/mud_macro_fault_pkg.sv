// Memory fault injection

package mud_macro_fault_pkg;

  typedef enum int {
    FAULT_NONE,
    FAULT_STUCK,
    FAULT_COUPLING
  } fault_kind_t;

  // Set by a testbench before MBIST starts
  fault_kind_t kind = FAULT_NONE;
  string target = "";
  string second_target = "";
  int victim_address = 0;
  logic [7:0] victim_bit = 8'd0;
  bit victim_value = 1'b0;
  int aggressor_address = 0;
  bit aggressor_rising = 1'b1;

  // Match the end of a macro's instance path, so that a testbench names it
  // from the design downwards (u_cluster1.g_channel[3].u_sram.u_ram).
  function automatic bit ends_with(string path, string name);
    int start;
    if (name.len() == 0 || name.len() > path.len())
      return 1'b0;
    start = path.len() - name.len();
    return path.substr(start, path.len() - 1) == name;
  endfunction

  // Drop escape characters and blanks from a netlist's instance path
  function automatic string plain(string path);
    string result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ")
        result = {result, path.substr(i, i)};
    end
    return result;
  endfunction

  // Match a name in a flattened netlist too, where the hierarchy below one
  // level has become a single instance name with a u_ prefix
  // (u_cluster1.u_g_channel[3].u_sram.u_ram).
  function automatic bit names(string path, string name);
    string flat = plain(path);
    if (ends_with(flat, name))
      return 1'b1;
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == ".") begin
        if (ends_with(flat, {name.substr(0, i), "u_", name.substr(i + 1, name.len() - 1)}))
          return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Either target takes the same fault, so that two memories can fail together.
  // Each memory's answer is kept until the targets change, because every
  // access asks and the name match is slow.
  bit matched[string];
  string matched_target = "";
  string matched_second = "";

  function automatic bit selects(string path);
    if (kind == FAULT_NONE)
      return 1'b0;
    if (target != matched_target || second_target != matched_second) begin
      matched.delete();
      matched_target = target;
      matched_second = second_target;
    end
    if (!matched.exists(path))
      matched[path] = names(path, target) || names(path, second_target);
    return matched[path];
  endfunction

  // Apply a stuck cell to a word on its way out
  function automatic logic [255:0] stuck(string path, int address, logic [255:0] word);
    logic [255:0] result;
    result = word;
    if (kind == FAULT_STUCK && address == victim_address && selects(path))
      result[victim_bit] = victim_value;
    return result;
  endfunction

  // Tell whether a write sets off the coupled cell
  function automatic bit couples(string path, int address, logic [255:0] old_word, logic [255:0] new_word);
    logic old_bit;
    logic new_bit;
    if (kind != FAULT_COUPLING || address != aggressor_address || !selects(path))
      return 1'b0;
    old_bit = old_word[victim_bit];
    new_bit = new_word[victim_bit];
    return aggressor_rising ? (old_bit === 1'b0 && new_bit === 1'b1) : (old_bit === 1'b1 && new_bit === 1'b0);
  endfunction

endpackage
