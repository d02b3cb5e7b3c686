// Results of the four-state reset runs, one record an output port.
package xcheck_pkg;

  typedef struct {
    string   name;
    int      samples;          // samples taken while the check was on
    int      unknown;          // of them, samples with an X or Z bit
    realtime first_unknown;    // first unknown sample while checked, -1 if none
    realtime last_unknown;     // last unknown sample of the whole run, -1 if none
  } port_result_t;

  typedef port_result_t port_results_t [];

  // Prints one line for a group of ports and returns the number of failing ports.
  // A port that is never sampled fails too.
  function automatic int report_group(string group, port_results_t ports, string clock, realtime release_time,
                                      realtime period, bit checked = 1);
    string names = "";
    string faults = "";
    realtime last_unknown = -1;
    int failing = 0;
    int samples = 0;
    int unknown = 0;

    foreach (ports[i]) begin
      names = {names, (i > 0) ? " " : "", ports[i].name};
      if (ports[i].last_unknown > last_unknown)
        last_unknown = ports[i].last_unknown;
      if (ports[i].samples > samples)
        samples = ports[i].samples;
      unknown += ports[i].unknown;
      if (checked && (ports[i].unknown > 0 || ports[i].samples == 0)) begin
        failing++;
        faults = {faults, (faults != "") ? ", " : "", (ports[i].samples == 0) ? {ports[i].name, " never sampled"} :
                  $sformatf("%s unknown in %0d of %0d samples from %0.3f ns", ports[i].name, ports[i].unknown,
                            ports[i].samples, ports[i].first_unknown)};
      end
    end

    if (!checked)
      $display("xcheck: %s: %s not checked, unknown in %0d of %0d %s samples", group, names, unknown, samples,
               clock);
    else if (failing == 0)
      $display("xcheck: %s: %s known in all %0d %s samples, %s", group, names, samples, clock,
               settled(last_unknown, release_time, period, clock));
    else
      $display("xcheck: %s: FAIL %s", group, faults);
    return failing;
  endfunction

  // The first edge from which a port stayed known. Edge 1 is the first edge after the
  // release, and edges up to 0 fall inside the reset.
  function automatic string settled(realtime last_unknown, realtime release_time, realtime period, string clock);
    if (last_unknown < 0)
      return "never unknown";
    return $sformatf("known from %s edge %0d", clock, $rtoi($floor((last_unknown - release_time) / period)) + 2);
  endfunction

endpackage
