# Verdict on the log of flow/common/ci_checks.tcl: any warning while the SDC is
# read, an unconstrained endpoint or an unclocked register, or a CI FAIL line fails,
# and so does a log that never reached its last line.

/^CI SDC BEGIN/ { reading = 1 }
/^CI SDC END/ { reading = 0 }
reading && /\[(WARNING|ERROR) / { print "CI FAIL sdc: " $0; faults++ }
/unconstrained endpoint|unclocked/ { print "CI FAIL " $0; faults++ }
/^CI FAIL/ { print; faults++ }
/^CI CHECKS DONE/ { done = 1 }

END {
    if (!done) {
        print "CI FAIL the checks did not finish"
        faults++
    }
    print (faults ? "CI PLACE FAIL" : "CI PLACE PASS")
    exit faults ? 1 : 0
}
