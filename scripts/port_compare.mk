# Port trace comparison of release 1.3's RTL and release 2.1's
