set ::so::lefs [list "cells.lef"]
