// Random numbers for the project's own benches; the locked bench keeps its own copy of the generator
package bench_random;

  function automatic int unsigned xorshift(input int unsigned state);
    int unsigned next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    return next ^ (next << 5);
  endfunction

endpackage
