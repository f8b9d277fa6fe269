# HOLD REPAIR ON THE GLOBAL ROUTES' PARASITICS
# With the estimate from the global routes, OpenROAD's hold repair routes the
# changed nets again after every buffer (an incremental global route each
# time), which took the top's route stage past a session: about 40 endpoints
# a minute in clean run 5. Here the global routes' parasitics are written to
# SPEF, one file a corner, and read back over the estimate from placement.
# The repair then times every net that it has not touched on its global
# route, and the nets that it changes on the placement estimate, which is
# close for the short nets of hold buffers. The caller legalises the new
# buffers and routes the changed nets afterwards, in one pass, and reads
# hold again on the global routes.
#
# ::grt_hold::repair stage margin_ps
#   Repairs hold to margin_ps and returns. The parasitics are those of
#   placement for the changed nets afterwards, until the caller estimates
#   from the global routes again.
namespace eval ::grt_hold {}

proc ::grt_hold::repair {stage margin_ps} {
  set stem [file join $::env(OBJECTS_DIR) grt_hold]
  foreach old [glob -nocomplain ${stem}*.spef] {
    file delete $old
  }
  estimate_parasitics -global_routing -spef_file ${stem}.spef
  set files [lsort [glob -nocomplain ${stem}_*.spef]]
  # One file a corner, named after it. A corner without its file stops the
  # stage: hold must not be repaired on a partial estimate.
  set corners $::env(CORNERS)
  if {[llength $files] != [llength $corners]} {
    utl::error FLW 980 "$stage: global-route SPEF gave [llength $files] files for corners $corners"
  }
  estimate_parasitics -placement
  foreach corner $corners {
    set file ${stem}_${corner}.spef
    if {![file exists $file]} {
      utl::error FLW 981 "$stage: no global-route SPEF for corner $corner"
    }
    read_spef -corner $corner $file
  }
  utl::info FLW 982 "$stage: global-route parasitics read back for corners $corners"
  report_parasitic_annotation
  set ::env(HOLD_SLACK_MARGIN) $margin_ps
  set status [catch {repair_timing_helper -hold -max_buffer_percent 30} message]
  foreach file $files {
    file delete $file
  }
  if {$status} {
    # The buffers placed before the limit stay; the caller's summary shows
    # the rest.
    utl::warn FLW 986 "hold repair on the global routes ($stage) stopped: $message"
  }
}
