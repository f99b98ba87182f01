===================================
Rosendale-LTC interface description
===================================

This description gives every port and register of both levels, what you see at
them, and the outcome wherever two requests can meet on one address or resource.
The partition's ports are listed first, because the top's ports and registers
build on them.

.. include:: interface/port.rst
.. include:: interface/top.rst
