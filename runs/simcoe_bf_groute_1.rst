simcoe_bf global route, runs 1 to 3
===================================

Global route of the top, with the lane's antenna diodes put in first (387 of them), did not
converge with the layer adjustments that had served the lane. The bank tower is 853 um wide
and its SRAMs block Metal1 to Metal3 and much of Metal4, so every north-south wire in the
middle of the chip runs in the 39 um west corridor, the 20 um gap between the bank columns,
the 150 um crossbar hub or the 50 um east of the lanes. The congestion reports put the
overflow there and, later in each run, in the pad ring, where the router had pushed
detours::

    run 1: Metal2 0.65, Metal3 0.5, Metal4-Metal5 0.15
      iteration 25: 9,120 gcells over capacity, then NDR dropped from the clock nets and
      the iterations restarted; stopped
    run 2: Metal2 0.35, Metal3 0.3, Metal4-Metal5 0.1
      iteration 20: 342 gcells, iteration 25: 790, second round iteration 10: 1,624; stopped
    run 3: Metal2 0.2, Metal3 0.2, Metal4-Metal5 0.05 (run by hand on the run 2 tree)
      iteration 10: 1 gcell, then no overflow

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          561248         98327           17.52%             0 /  0 /  0
    Metal3          683007        139948           20.49%             0 /  0 /  0
    Metal4          659964         40070            6.07%             0 /  0 /  0
    Metal5          828518         50402            6.08%             0 /  0 /  0

The top keeps the run 3 adjustments. Run 3 was a hand run into a scratch folder with the
flow's own global route step on the run 2 clock tree. Its repair after global route was
stopped during hold repair, so it gave no timing.
