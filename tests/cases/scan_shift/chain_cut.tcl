# One scan flop loses its scan input.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}
