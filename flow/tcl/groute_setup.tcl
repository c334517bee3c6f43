# ==============================================================================
# groute_setup.tcl  hooks ahead of the global route stage
# ==============================================================================

source [file join [file dirname [info script]] route_setup.tcl]

# The stage starts with the detailed router's pin access. On several threads
# it numbers the access points in the order in which its threads finish, so
# two builds from one checkout wrote global-route databases with the same
# access points under other numbers (run record "Repeatable build from an
# empty folder"). Pin access therefore runs on one thread; the rest of the
# stage keeps the flow's thread count.
if {[info commands ::scs_pin_access_threaded] eq ""} {
  rename ::pin_access ::scs_pin_access_threaded
  proc ::pin_access {args} {
    set threads [thread_count]
    set_thread_count 1
    set code [catch {::scs_pin_access_threaded {*}$args} result options]
    set_thread_count $threads
    return -options $options $result
  }
}
