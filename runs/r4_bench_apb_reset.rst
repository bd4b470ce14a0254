R4 APB reset latency
====================

The first complete bench (commit a67db4e, eleven runs) passed ten runs and failed ``test=apb_reset``. With no access in
flight, ``apb_pready`` was still 1 at the fourth ``apb_clk`` edge after ``apb_rst_n`` fell (fall at 4789.8 ns, edge at
4808.8 ns), while the interface specification said that the APB side is idle while the pin is low.

Diagnosis: every flip-flop has a synchronous reset, so a reset can act only after its synchronizer. The reset
synchronizer took two edges and then registered its output once more, so the bridge was cleared at the fourth edge. No
synchronous design can meet the literal statement, so the bench allowed three edges.

Fix (commit bb45d6b): the reset leaves the synchronizer from its second stage, and the domain takes it at the second
edge, so the ports show it from the third. The interface specification, section 11, now states that latency, which
applies to both domains. The run was kept unchanged and passes, and its pending row was removed.

=======================  ==============  ==============
Run                      Before          After
=======================  ==============  ==============
test=apb_reset           fail            pass
Other ten runs           pass            pass
=======================  ==============  ==============
