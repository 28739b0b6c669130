# The layout tool's own options for stepping A1

# -bridge_antennas cures antenna violations with metal alone, since a
# metal-only stepping may add no diode or repeater.
A1_ROUTE_OPTIONS := -bridge_antennas

# The equivalence tool's exit status when it proves two designs different
PROOF_DIFFERS := 1
