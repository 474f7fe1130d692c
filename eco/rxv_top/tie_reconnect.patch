# Release 1.2 top: the one tie cell's load is taken off and put back, so that its net is routed again
disconnect _33830_ A
connect _33830_ A _20988_
