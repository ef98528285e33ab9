Power-step timing
=================

Run PS1 is ``make power-steps THREADS=4`` on commit 315db2a in a clean worktree. It ran the
bench's power test 18 times, with ``hclk`` at nine phases against ``clk`` and two seeds, and its
step monitor printed the time of each power step from the AHB write of the command, or from the
edge of ``pm_sw_power_good`` at the port. ``scripts/power_steps.py`` gathered the least and
greatest times. The run took one minute, and every run ended with ``BENCH PASS``.

The figures equal those of the first such run at commit 8038887. The RTL changed between the two
only in a comment, and the bench not at all. A few rows of the generated table::

    POWER_DOWN written           clamps closed                10.53 to 11.41 ns   11.2 to 12.1 clk
    POWER_DOWN written           pm_sw_off_req rises          14.00 to 16.00 ns   14.8 to 17.0 clk
    POWER_DOWN, lookups on       pm_sw_off_req rises          20.00 to 22.00 ns   21.2 to 23.3 clk
    power good falls, unasked    clamps closed                 1.89 to  2.83 ns    2.0 to  3.0 clk
    power good rises             clamps open                  17.96 to 18.84 ns   19.0 to 20.0 clk
    power good rises             sequencer ON                263.14 to 264.02 ns  279.0 to 280.0 clk
    rst_n rises                  lkup_ready rises            248.24 to 248.34 ns  263.2 to 263.3 clk

The integration notes give these figures in their power-step table. They are the RTL's cycle
counts at the bench's clock phases, with no cell or wire delay. The clamp enables' delay on the
routed top comes from the hand-off's clamp timing, and the four-state run on the routed netlists
prints the same steps. What was not measured: phases other than the nine, other seeds, and a
power manager that answers sooner than the bench's 800 ns.
