# laypnr's own passes behind the hooks of the flow

proc mend_routes {} {
  return [finish_route]
}

proc check_routes {} {
  return [check_wiring]
}
