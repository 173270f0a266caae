# Chain report with positions 100 and 101 of chain 3 swapped
s/^3 100 flop /3 swap flop /
s/^3 101 flop /3 100 flop /
s/^3 swap flop /3 101 flop /
