# ==============================================================
# scan_replace.tcl  Swap every flip-flop for its scan twin
# ==============================================================

# This runs before the power grid exists, because the stock scan_replace
# crashes on this kit once the grid is built.
source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set enable_port [$block findBTerm scan_enable]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_enable]
    $enable_port connect $enable_net
}

# A new instance takes over the connections, then the old name.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}

puts "Scan replace: $swapped flip-flops swapped for scan flip-flops"
