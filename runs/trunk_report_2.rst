Trunk report 2: layouts of commit efe9d78
=========================================

``python3 scripts/trunk_report.py build/rx_channel/final.def build/slowtime/final.def`` on the partition of sign-off run 4 and the top of sign-off run 3, 2 s.
Every trunk net of both levels has the double-width rule and lies on Metal4 and Metal5 apart from its pin landings.
Seven nets use more Metal1 to Metal3 at their pins than the 1.0 um per pin that the report allows, so the report fails, and the misses stand in ``signoff/pending`` under ``trunk_report``::

    MISS rx_channel core_clk_sram_banks_high_delay19413: 0.46 um on Metal3, 0.71 um on Metal1, over the pin access of 1.0 um for 2 pins
    MISS slowtime core_clk_tap_strip_1_delay15946: 0.18 um on Metal3, 1.26 um on Metal2, over the pin access of 1.0 um for 2 pins
    MISS slowtime core_clk_tap_strip_4_delay35965: 0.52 um on Metal3, 0.84 um on Metal2, over the pin access of 1.0 um for 2 pins
    MISS slowtime core_clk_tap_strip_5_delay35966: 1.21 um on Metal3, 0.31 um on Metal2, over the pin access of 1.0 um for 2 pins
    MISS slowtime core_clk_tap_strip_6_delay35967: 0.17 um on Metal3, 0.84 um on Metal2, over the pin access of 1.0 um for 2 pins
    MISS slowtime core_clk_trunk_drop_2: 1.18 um on Metal3, over the pin access of 1.0 um for 2 pins
    MISS slowtime core_clk_trunk_drop_3: 1.19 um on Metal3, over the pin access of 1.0 um for 2 pins
    trunk report: FAIL (7 misses)

``runs/trunk_report_1.rst``, on earlier layouts, found no miss. The misses now are on short nets (delay nets of taps and two drops) whose whole length is a few micrometres, so the landings are a large share of them.
