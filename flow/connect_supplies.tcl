# cells added by the stage join the supply nets
global_connect
