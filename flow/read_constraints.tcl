# Functional constraints
# A name in the SDC that matches nothing, or an endpoint that no constraint
# reaches, stops the flow.
utl::redirectStringBegin
read_sdc $::env(FUNC_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if { [regexp {not found|no valid objects} $messages] } {
  utl::error FLW 30 "$::env(FUNC_SDC) names objects that do not exist"
}
if { ![check_setup -verbose -unconstrained_endpoints] } {
  utl::error FLW 31 "Unconstrained endpoints under $::env(FUNC_SDC)"
}
