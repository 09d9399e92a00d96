# cells that repair adds after the power grid is built join the supply nets here
global_connect
