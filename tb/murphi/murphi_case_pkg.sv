// names from the case files map to narrow interface codes and back as int
/* verilator lint_off WIDTHEXPAND */
package murphi_case_pkg;
  import timaru_pkg::*;

  // A line of a case file is a verb and words, each a bare name or
  // key=value, and '#' starts a comment. A bench takes the words it
  // understands, and every word left over is a problem of the line.
  class murphi_step;
    int    line;
    string text;
    string verb;
    string names[$];
    string keys[$];
    string values[$];
    bit    name_used[$];
    bit    key_used[$];
    string problems[$];

    function bit has_name(string name);
      foreach (names[i])
        if (names[i] == name) begin
          name_used[i] = 1'b1;
          return 1'b1;
        end
      return 1'b0;
    endfunction

    function string name_at(int index);
      if (index >= names.size()) return "";
      name_used[index] = 1'b1;
      return names[index];
    endfunction

    function bit has_key(string key);
      foreach (keys[i]) if (keys[i] == key) return 1'b1;
      return 1'b0;
    endfunction

    function string value(string key);
      foreach (keys[i])
        if (keys[i] == key) begin
          key_used[i] = 1'b1;
          return values[i];
        end
      problems.push_back($sformatf("'%s' needs %s=", text, key));
      return "";
    endfunction

    function int number(string key);
      string word = value(key);
      int    result;
      if (word.len() == 0 || $sscanf(word, "%d", result) != 1 || $sformatf("%0d", result) != word) begin
        problems.push_back($sformatf("%s=%s is not a number", key, word));
        return 0;
      end
      return result;
    endfunction

    // key=a..b
    function bit range(string key, output int first, output int last);
      string word = value(key);
      int    dots = -1;
      first = 0;
      last = 0;
      for (int i = 0; i + 1 < word.len(); i++) if (word[i] == "." && word[i+1] == ".") dots = i;
      if (dots > 0 && $sscanf(word.substr(0, dots - 1), "%d", first) == 1 &&
          $sscanf(word.substr(dots + 2, word.len() - 1), "%d", last) == 1 && first <= last)
        return 1'b1;
      problems.push_back($sformatf("%s=%s is not a range a..b", key, word));
      return 1'b0;
    endfunction

    // a name from a fixed list, its code from the same place in codes
    function int pick(string key, string choices[$], int codes[$]);
      string word = value(key);
      foreach (choices[i]) if (choices[i] == word) return codes[i];
      if (word.len() != 0) problems.push_back($sformatf("%s=%s is not one of %p", key, word, choices));
      return -1;
    endfunction

    function int status(string key = "status");
      return pick(key, '{"SUCCESS", "ABORTED", "DATA_INTEGRITY_ERROR", "ERASED", "PROGRAM_FAIL", "ERASE_FAIL",
                         "READ_FAIL", "INVALID_COMMAND"},
                  '{ST_SUCCESS, ST_ABORTED, ST_DATA_INTEGRITY, ST_ERASED, ST_PROGRAM_FAIL, ST_ERASE_FAIL,
                    ST_READ_FAIL, ST_INVALID});
    endfunction

    function int response(string key);
      return pick(key, '{"FUNCTION_COMPLETE", "ALREADY_COMPLETE", "NOT_FOUND", "NOT_SUPPORTED"},
                  '{TMR_FUNCTION_COMPLETE, TMR_ALREADY_COMPLETE, TMR_NOT_FOUND, TMR_NOT_SUPPORTED});
    endfunction

    function int opcode(string key = "op");
      return pick(key, '{"READ", "PROGRAM", "ERASE"}, '{OP_READ, OP_PROGRAM, OP_ERASE});
    endfunction

    function int task_function(string key = "function");
      return pick(key, '{"ABORT_TASK", "ABORT_TASK_SET"}, '{TMF_ABORT_TASK, TMF_ABORT_TASK_SET});
    endfunction

    function int reason(string key = "reason");
      return pick(key, '{"TAG_OPEN", "CQ_FULL", "SQ_FULL", "UNWRITTEN_SLOT", "UNEXPECTED_DATA", "BAD_POINTER",
                         "BAD_QUEUE"},
                  '{RJ_TAG_OPEN, RJ_CQ_FULL, RJ_SQ_FULL, RJ_UNWRITTEN_SLOT, RJ_UNEXPECTED_DATA, RJ_BAD_POINTER,
                    RJ_BAD_QUEUE});
    endfunction

    // a step that has failed leaves its other words unread
    function void skip();
      foreach (name_used[i]) name_used[i] = 1'b1;
      foreach (key_used[i]) key_used[i] = 1'b1;
    endfunction

    // every word not taken by the step is a problem
    function void check_used();
      foreach (name_used[i]) if (!name_used[i]) problems.push_back($sformatf("'%s' not understood in '%s'", names[i], text));
      foreach (key_used[i]) if (!key_used[i]) problems.push_back($sformatf("'%s=' not understood in '%s'", keys[i], text));
    endfunction

    // a fresh copy for a run, optionally without one key
    function murphi_step copy(string drop = "");
      murphi_step other = new();
      other.line   = line;
      other.text   = text;
      other.verb   = verb;
      other.names  = names;
      foreach (names[i]) other.name_used.push_back(1'b0);
      foreach (keys[i])
        if (keys[i] != drop) begin
          other.keys.push_back(keys[i]);
          other.values.push_back(values[i]);
          other.key_used.push_back(1'b0);
        end
      return other;
    endfunction
  endclass

  function automatic string status_name(int status);
    case (status)
      ST_SUCCESS:        return "SUCCESS";
      ST_ABORTED:        return "ABORTED";
      ST_DATA_INTEGRITY: return "DATA_INTEGRITY_ERROR";
      ST_ERASED:         return "ERASED";
      ST_PROGRAM_FAIL:   return "PROGRAM_FAIL";
      ST_ERASE_FAIL:     return "ERASE_FAIL";
      ST_READ_FAIL:      return "READ_FAIL";
      ST_INVALID:        return "INVALID_COMMAND";
      default:           return $sformatf("status %0h", status);
    endcase
  endfunction

  function automatic string response_name(int code);
    case (code)
      TMR_FUNCTION_COMPLETE: return "FUNCTION_COMPLETE";
      TMR_ALREADY_COMPLETE:  return "ALREADY_COMPLETE";
      TMR_NOT_FOUND:         return "NOT_FOUND";
      TMR_NOT_SUPPORTED:     return "NOT_SUPPORTED";
      default:               return $sformatf("response %0h", code);
    endcase
  endfunction

  function automatic string die_op_name(int op);
    case (op)
      DOP_READ:    return "READ";
      DOP_PROGRAM: return "PROGRAM";
      default:     return "ERASE";
    endcase
  endfunction

  function automatic bit is_space(byte c);
    return c == " " || c == "\t" || c == "\r" || c == "\n";
  endfunction

  // a false return names the file that could not be opened
  function automatic bit read_case(string path, ref murphi_step steps[$]);
    int    file;
    string text;
    int    number = 0;
    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    while ($fgets(text, file) != 0) begin
      string      words[$];
      string      word = "";
      murphi_step step;
      number++;
      for (int i = 0; i <= text.len(); i++) begin
        if (i == text.len() || is_space(text[i]) || text[i] == "#") begin
          if (word.len() != 0) words.push_back(word);
          word = "";
          if (i < text.len() && text[i] == "#") break;
        end else begin
          word = {word, string'(text[i])};
        end
      end
      if (words.size() == 0) continue;
      step = new();
      step.line   = number;
      step.verb   = words[0];
      step.text   = words[0];
      for (int i = 1; i < words.size(); i++) begin
        int equals = -1;
        step.text = {step.text, " ", words[i]};
        for (int k = 0; k < words[i].len() && equals < 0; k++) if (words[i][k] == "=") equals = k;
        if (equals > 0) begin
          step.keys.push_back(words[i].substr(0, equals - 1));
          step.values.push_back(words[i].substr(equals + 1, words[i].len() - 1));
          step.key_used.push_back(1'b0);
        end else begin
          step.names.push_back(words[i]);
          step.name_used.push_back(1'b0);
        end
      end
      steps.push_back(step);
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // the stem of a case file's path
  function automatic string case_name(string path);
    int start = 0;
    int stop = path.len();
    for (int i = 0; i < path.len(); i++) if (path[i] == "/") start = i + 1;
    if (stop - start > 4 && path.substr(stop - 4, stop - 1) == ".txt") stop -= 4;
    return path.substr(start, stop - 1);
  endfunction

endpackage
/* verilator lint_on WIDTHEXPAND */
