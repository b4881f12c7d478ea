# Stream budgets of the later revision

# The ECO revision tightens the stream budgets with every flop and the tree frozen, so the base's repairs
# run against its own budgets plus the ECO margins of the specification, and the constraints are read
# again after each.
switch $::env(GRADE) {
    standard {
        set eco_input_budget [expr {356 + 131}]
        set eco_output_budget [expr {356 + 100}]
    }
    fast {
        set eco_input_budget [expr {320 + 121}]
        set eco_output_budget [expr {320 + 92}]
    }
}
