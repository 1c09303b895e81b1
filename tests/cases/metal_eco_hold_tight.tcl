# Spares that cost more than any path has, so that no pin of a short path can take one.
set spare_cost {buf 1000 delay 1000}
