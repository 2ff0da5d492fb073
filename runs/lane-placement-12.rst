Lane placement at 12 map entries
================================

The first run of the lane flow placed the 12-entry lane (RTL ``fc9b367``, synthesis ``c65c94c``, the
first version of the layout scripts of ``8eb0e95``) in the planned 98 x 130 um outline.

- 17,509 cells after synthesis, 19,725 standard cells and 1,493 taps after placement.
- Utilization 49% (cells, taps and macros over the core), so 52% would have come at about 121 um.
- Placed worst slack +67.0 ps at SS with scan flops, clock gates, 5% derates and 30 ps uncertainty,
  no negative slack. A global route estimate gave +69.3 ps and no overflow at the end.

The worst paths all start at ``rst_n`` (0.45 ns input budget) and end on synchronous-reset flops of the
segment delay, through the reset buffer tree::

    rst_n (in) -> 6 inverters of the reset tree -> AND2 -> INV -> OR2 -> OA332 -> OAI21
      -> g_delay[2].u_delay.delayed[52]/D      slack +67 ps

The worst register-to-register path had +147 ps (index register to lookup register, 9 cells).
Nothing needed an RTL change for timing; the outline was kept for the 16-entry lane.
